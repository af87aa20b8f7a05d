# ============================================================================
# abstract.tcl : partition LEF and one corner's Liberty view
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(DBC_STAGE)
set corner $::env(CORNERS)

# Constraints without driving cells
# write_timing_model counts a port's driving cell into every arc from that
# port: the driver's delay left each input's hold constraint about 18 ps
# short at FF (tile bcast_data[47]: 209.1 ps with it, 226.9 ps without, on
# the layout of S12), so that the top read hold at the tile's pins better
# than flat timing did. At the top a real driver stands there. The global
# derates are kept for the check arcs below.
set source_sdc [open $::env(RESULTS_DIR)/$stage.sdc]
set view_sdc [open $::env(RESULTS_DIR)/abstract_$corner.sdc w]
set derates {}
while {[gets $source_sdc line] >= 0} {
  if {[regexp {^set_driving_cell} $line]} {
    continue
  }
  if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side factor]} {
    dict set derates $side $factor
  }
  puts $view_sdc $line
}
close $source_sdc
close $view_sdc
foreach side {early late} {
  if {![dict exists $derates $side]} {
    utl::error FLW 964 "No global $side derate in $stage.sdc."
  }
}

load_design $stage.odb abstract_$corner.sdc
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set clock_tree_built [expr {![string match 3_* $stage]}]
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Timing view of this corner alone
set lib_file $::env(DBC_ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $lib_file

# Insertion delay
# The clock pin gets the tree's mean arrival at the port registers as its
# clock tree path, so that the top's tree builder clocks the partition pin
# that much earlier than the top's own registers.
if {$clock_tree_built} {
  source /opt/signoff/sdc.tcl
  set insertion [mean_clock_arrival core_clk]
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1([pn]s)"} $text -> unit]} {
    utl::error FLW 961 "No time unit in $lib_file."
  }
  set value [expr {$unit eq "ns" ? $insertion / 1000.0 : $insertion}]

  # The view's own clock tree paths (the earliest and latest register) go,
  # so that the mean below is the only insertion the top reads. Every data
  # input gets the sign-off slew limit, so that the top's repair and its
  # electrical check see the wire that drives it.
  set limit [expr {$unit eq "ns" ? $::env(DBC_VIEW_MAX_TRANSITION) / 1000.0 : $::env(DBC_VIEW_MAX_TRANSITION)}]
  set kept {}
  set group {}
  set depth 0
  set pin ""
  foreach line [split $text "\n"] {
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0 && ![string match *clock_tree_path* [join $group]]} {
        lappend kept {*}$group
      }
      continue
    }
    regexp {^\s*pin\(\s*"?([^")]+)"?\s*\)} $line -> pin
    lappend kept $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $pin ni {core_clk fabric_clk}} {
      lappend kept "${indent}max_transition : $limit;"
    }
  }
  set text [join $kept "\n"]
  set arcs ""
  foreach type {max_clock_tree_path min_clock_tree_path} {
    append arcs [format {
      timing() {
        timing_type : %s;
        timing_sense : positive_unate;
        cell_rise(scalar) { values("%.4f"); }
        cell_fall(scalar) { values("%.4f"); }
      }} $type $value $value]
  }
  if {![regsub {(pin\s*\(\s*"?core_clk"?\s*\)\s*\{)} $text "\\1$arcs" text]} {
    utl::error FLW 962 "No core_clk pin in $lib_file."
  }

  # Derates on the check arcs
  # write_timing_model ignores derates (the tile's view came out the same
  # with and without them), while the top derates only the view's delay
  # arcs. A setup or hold check inside the partition reads the capture
  # clock early or late, so each check arc gets the derate's share of the
  # insertion delay: hold (late - 1) x insertion, setup (1 - early) x
  # insertion.
  set hold_shift [expr {([dict get $derates late] - 1.0) * $value}]
  set setup_shift [expr {(1.0 - [dict get $derates early]) * $value}]
  set shifted {}
  set group {}
  set depth 0
  set checks 0
  foreach line [split $text "\n"] {
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        set joined [join $group "\n"]
        if {[regexp {related_pin\s*:\s*"core_clk"} $joined] &&
            [regexp {timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $joined -> check]} {
          set shift [expr {$check eq "hold" ? $hold_shift : $setup_shift}]
          set inside 0
          set moved {}
          foreach entry $group {
            if {[regexp {values\(} $entry]} {
              set inside 1
            }
            if {$inside} {
              set out ""
              set rest $entry
              while {[regexp -indices -- {-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?} $rest span]} {
                lassign $span first last
                set number [string range $rest $first $last]
                append out [string range $rest 0 [expr {$first - 1}]] [format %.5f [expr {$number + $shift}]]
                set rest [string range $rest [expr {$last + 1}] end]
              }
              set entry $out$rest
              if {[regexp {\);} $entry]} {
                set inside 0
              }
            }
            lappend moved $entry
          }
          set group $moved
          incr checks
        }
        lappend shifted {*}$group
      }
      continue
    }
    lappend shifted $line
  }
  set text [join $shifted "\n"]
  if {$checks == 0} {
    utl::error FLW 965 "No setup or hold arc on core_clk in $lib_file."
  }
  utl::info FLW 966 [format "%d check arcs derated in the %s view: hold +%.2f, setup +%.2f %s." \
    $checks $corner $hold_shift $setup_shift $unit]
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
  utl::info FLW 963 [format "Insertion delay %.1f ps written to the %s view." $insertion $corner]
}

# Physical view
# Every used layer is blocked over the whole partition, except the reserved
# M6 band, where the top may route between the supply straps.
if {$corner eq "slow"} {
  set lef_file $::env(DBC_ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  lassign $::env(DBC_BAND_SPAN) band_low band_high
  set handle [open $lef_file]
  set text [read $handle]
  close $handle
  set split [string first "\n  OBS" $text]
  set pins [string range $text 0 [expr {$split - 1}]]
  set text [string range $text $split end]
  set pattern {(LAYER M6 ;\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)}
  if {![regexp $pattern $text -> head left bottom right top tail]} {
    utl::error FLW 960 "No M6 obstruction in $lef_file."
  }
  # The partition routes its own M6 pins in the band's end strips, so those
  # stay blocked for the top (S11: 12 LVS shorts between the top's frontier
  # nets and partition nets there).
  set edge $::env(DBC_BAND_EDGE)
  set rects [format "%s%s %s %s %.3f ;\n     RECT  %s %.3f %s %s ;\n     RECT  %s %.3f %.3f %.3f ;\n     RECT  %.3f %.3f %s %.3f%s" \
    $head $left $bottom $right $band_low $left $band_high $right $top \
    $left $band_low [expr {$left + $edge}] $band_high [expr {$right - $edge}] $band_low $right $band_high $tail]
  regsub $pattern $text $rects text
  set handle [open $lef_file w]
  puts -nonewline $handle $pins$text
  close $handle
}
