#!/usr/bin/env python3
# ============================================================================
# early_netlist.py : drop parameters from black-box tile instances
# ============================================================================
"""Yosys keeps the RTL parameters on a black-boxed tile instance, which OpenSTA
cannot read. The tiles are instantiated without overrides, so the parameters
carry no information for the top's constraint check."""

import re
import sys

TILES = 4

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

pattern = re.compile(r"^(\s*)(dbc_tile) #\(.*?\n\s*\)\s", re.S | re.M)
text, count = pattern.subn(lambda match: "%s%s " % (match.group(1), match.group(2)), text)

if count != TILES:
    sys.exit("early_netlist: expected %d tile instances, found %d" % (TILES, count))

open(target, "w").write(text)
