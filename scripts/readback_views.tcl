# Read-back of the hand-off views

set views $::env(VIEW_DIR)
set readback $::env(VIEW_READBACK)
set corner $::env(VIEW_CORNER)
set session $::env(VIEW_SESSION)
set name rotary_attention

proc say {text} {
  puts "readback: $text"
  flush stdout
}

proc abort {text} {
  say "FAIL $text"
  exit 1
}

# Report a figure in ps, or in the unit that its name gives
proc figure {key value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    abort "figure $key is not a number ($value)"
  }
  say [format "figure %s %.4f" $key $value]
}

if {$corner ni {ss tt ff} || $session ni {func shift arcs model}} {
  abort "corner $corner or session $session is unknown"
}
say "session $session at corner $corner on $views"

# Ports whose model arcs are compared with the flat netlist
set arc_inputs {
  clk {in_valid in_last in_tag[1] in_data[0] in_data[127] out_ready}
  axi_clk {s_axi_awvalid s_axi_wvalid s_axi_wdata[0] s_axi_araddr[15] s_axi_bready s_axi_rready}
}
set arc_outputs {
  clk {in_ready out_valid out_last out_data[0] out_data[127]}
  axi_clk {s_axi_awready s_axi_bvalid s_axi_rdata[0] s_axi_rdata[31] irq}
}

# Read the kit's libraries of the corner
source [file dirname [info script]]/view_libraries.tcl
suppress_message STA 1212
read_view_libraries $corner $readback/liberty_$corner
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  abort "the session's time unit is not 1 ps"
}

# Read the technology
read_lef $::env(TECH_LEF)

# Keep every later read out of the project
# The SDC of a mode must stand alone, so relative paths in it would find nothing here.
cd $readback

# Read the abstract and the timing model into a one-instance top
# The top is written from the netlist's port declarations, as the SoC instantiates the block.
proc wrap_engine {netlist top} {
  set file [open $netlist]
  set ports {}
  set declarations {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range port]} {
      lappend ports $port
      lappend declarations "  $direction $range$port;"
    } elseif {[llength $ports] && [regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+[A-Za-z_\\])} $line]} {
      break
    }
  }
  close $file
  set connections [lmap port $ports {string cat "." $port "(" $port ")"}]
  set out [open $top w]
  puts $out "module view_top ([join $ports {, }]);"
  puts $out [join $declarations \n]
  puts $out "  rotary_attention u_engine ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  return $ports
}

# Sum up the abstract's pins by edge and layer
proc pin_summary {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set rows {}
  foreach mterm [$master getMTerms] {
    set port [$mterm getName]
    regsub {\[\d+\]$} $port {} group
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$mterm getSigType] in {POWER GROUND}} {
          set edge top
          set place $x
        } elseif {[$box xMin] == 0} {
          set edge west
          set place $y
        } elseif {[$box xMax] == $width} {
          set edge east
          set place $y
        } elseif {[$box yMin] == 0} {
          set edge south
          set place $x
        } elseif {[$box yMax] == $height} {
          set edge north
          set place $x
        } else {
          set edge inside
          set place $x
        }
        dict lappend rows "$group $edge $layer" $place
      }
    }
  }
  dict for {key places} $rows {
    set places [lsort -integer $places]
    say [format "pins %s %d from %.3f to %.3f um" $key [llength $places] [expr {[lindex $places 0] / 1000.0}] \
      [expr {[lindex $places end] / 1000.0}]]
  }
}

if {$session eq "model"} {
  set lef $views/$name.lef
  read_lef $lef
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    abort "$lef holds no macro $name"
  }
  figure lef_width_um [expr {[$master getWidth] / 1000.0}]
  figure lef_height_um [expr {[$master getHeight] / 1000.0}]
  pin_summary $master
  read_liberty $views/${name}_$corner.lib
  set ports [wrap_engine $views/$name.v $readback/view_top_$corner.v]
  read_verilog $readback/view_top_$corner.v
  link_design view_top
  say "linked [llength $ports] ports of $name as LEF macro and timing model"

  # Check that every port of the netlist has a pin in the abstract
  set missing 0
  foreach port [get_ports *] {
    if {[$master findMTerm [get_full_name $port]] eq "NULL"} {
      say "  no pin [get_full_name $port] in $lef"
      incr missing
    }
  }
  figure ports_without_pin $missing
} else {
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $views/$name.v
  link_design $name
  say "linked [llength [get_cells *]] instances of $views/$name.v"

  # Read the corner's parasitics
  set spef $views/${name}_$corner.spef
  read_spef $spef
  say "read $spef"
}

# Time as the sign-off does
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Check that the parasitics cover every net with a load
# Unread inputs and the tree builder's dummy loads drive nets without a load, which carry no parasitics.
proc annotation {spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> \
          unannotated names partial]} {
    abort "cannot read report_parasitic_annotation after $spef"
  }
  set loaded 0
  foreach driver [split [string trim $names] \n] {
    set driver [string trim $driver]
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
    } else {
      abort "report_parasitic_annotation names $driver, which is no pin or port"
    }
    if {$net in {"" NULL}} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      say "  no parasitics on $driver, which drives [llength $loads] loads"
      incr loaded
    }
  }
  figure unannotated_drivers $unannotated
  figure unannotated_loaded_drivers $loaded
  figure partially_unannotated_drivers $partial
}

# Read the mode's constraints
if {$session in {func shift}} {
  set sdc $views/${name}_${session}_$corner.sdc
  read_sdc $sdc
  say "read $sdc"
  annotation $spef

  # Check that every register is clocked
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} {
      incr unclocked
    }
  }
  figure unclocked_register_pins $unclocked

  # Count the timed endpoints
  foreach {side check} {max setup min hold} {
    figure ${check}_endpoints [llength [find_timing_paths -path_delay $side -group_path_count 10000000]]
  }

  # Report the worst setup and hold slack
  foreach {side check} {max setup min hold} {
    figure ${check}_wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    say "worst $check path [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    report_checks -path_delay $side -group_path_count 3 -fields {slew cap} -digits 4 > $readback/${check}_${session}_$corner.rpt
  }

  if {$session eq "func"} {
    # Report the worst paths that start or end at an SRAM
    # The macros' views are typical only, so these slacks are estimates. They are read as pin slacks, because a
    # path search through the macro pins crashed the timer in this session.
    set macros [get_cells -filter "ref_name =~ fakeram*" *]
    foreach {direction label} {output from input to} {
      set pins [get_pins -of_objects $macros -filter "direction == $direction"]
      foreach {side check} {max setup min hold} {
        set worst ""
        foreach pin $pins {
          set slack [get_property $pin slack_$side]
          if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
          }
        }
        if {$worst eq ""} {
          abort "no $check path $label an SRAM"
        }
        figure sram_${label}_${check}_wns $worst
      }
    }
  }
}

# Measure the clock arrival at the registers
# The late arrival with the grade is what the port budgets count from. Clock gate cells are no sinks.
proc arrivals {label} {
  set flops {}
  set early {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name $clocks]
    set late [get_property $pin arrival_max_rise]
    if {[string match fakeram* $master]} {
      dict lappend macros $clock $late
    } else {
      dict lappend flops $clock $late
      dict lappend early $clock [get_property $pin arrival_min_rise]
    }
  }
  foreach clock {clk axi_clk} {
    if {![dict exists $flops $clock]} {
      abort "no register on $clock"
    }
    set values [lsort -real [dict get $flops $clock]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    figure ${label}_${clock}_registers [llength $values]
    figure ${label}_${clock}_mean $mean
    figure ${label}_${clock}_min [lindex $values 0]
    figure ${label}_${clock}_max [lindex $values end]
    set earliest [dict get $early $clock]
    figure ${label}_${clock}_early_mean [expr {[tcl::mathop::+ {*}$earliest] / [llength $earliest]}]
    if {[dict exists $macros $clock]} {
      set values [lsort -real [dict get $macros $clock]]
      figure ${label}_${clock}_sram_min [lindex $values 0]
      figure ${label}_${clock}_sram_max [lindex $values end]
    }
  }
}

if {$session in {func shift}} {

  # Report the budget reference of each clock
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin
  }
  if {![info exists references] || [dict size $references] != 2} {
    abort "$sdc has no budget reference for both clocks"
  }
  dict for {clock pin} $references {
    say "reference $clock $pin"
    figure reference_${clock}_late [get_property [get_pins $pin] arrival_max_rise]
    figure reference_${clock}_early [get_property [get_pins $pin] arrival_min_rise]
  }
}

if {$session eq "func"} {
  arrivals arrival

  # Report the worst paths at each interface
  set interfaces [list \
    stream_input [get_ports {in_valid in_data[*] in_tag[*] in_last out_ready}] \
    stream_output [get_ports {in_ready out_valid out_data[*] out_tag[*] out_last}] \
    axi_input [get_ports s_axi_* -filter "direction == input"] \
    axi_output [get_ports {s_axi_* irq} -filter "direction == output"]]
  foreach {interface ports} $interfaces {
    foreach {side check} {max setup min hold} {
      if {[string match *input $interface]} {
        set path [lindex [find_timing_paths -from $ports -path_delay $side -sort_by_slack] 0]
      } else {
        set path [lindex [find_timing_paths -to $ports -path_delay $side -sort_by_slack] 0]
      }
      if {$path eq ""} {
        abort "no $check path at the ${interface}s"
      }
      figure ${interface}_${check}_wns [get_property $path slack]
      say "worst $interface $check path [get_full_name [get_property $path startpoint]] to\
        [get_full_name [get_property $path endpoint]]"
    }
  }


  # Measure the arrivals again without the grade
  unset_timing_derate
  arrivals ungraded
}

# Time the chosen ports against ideal clock edges at the ports
# These are the conditions of the timing model: clocks propagated from the ports, no driving cell, no load on the
# outputs and no uncertainty. Each figure is the worst slack, with the delay at the port 0.
proc port_slacks {label} {
  foreach {kind clock_ports} [list input $::arc_inputs output $::arc_outputs] {
    dict for {clock ports} $clock_ports {
      foreach port $ports {
        foreach side {max min} {
          if {$kind eq "input"} {
            set paths [find_timing_paths -from [get_ports $port] -path_delay $side -sort_by_slack]
          } else {
            set paths [find_timing_paths -to [get_ports $port] -path_delay $side -sort_by_slack]
          }
          if {![llength $paths]} {
            abort "no $side path at $kind $port"
          }
          figure "${label}_${kind}_${side}_$port" [get_property [lindex $paths 0] slack]
        }
      }
    }
  }
}

if {$session in {arcs model}} {
  create_clock -name clk -period 938 -waveform {0 469} [get_ports clk]
  create_clock -name axi_clk -period 1876 -waveform {0 938} [get_ports axi_clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  dict for {clock ports} $arc_inputs {
    set_input_delay 0 -clock $clock [get_ports $ports]
  }
  dict for {clock ports} $arc_outputs {
    set_output_delay 0 -clock $clock [get_ports $ports]
  }
  if {$session eq "arcs"} {
    annotation $spef
  }
  port_slacks arc

  # Time them again at the budgets' load of 10 fF
  # The parasitics are read again, because the timer keeps each net's reduced model from before the new load.
  set_load 10 [all_outputs]
  if {$session eq "arcs"} {
    read_spef $spef
  }
  port_slacks loaded

  # Time them again with the grade, as the SoC applies it
  source $views/grade.tcl
  port_slacks graded
}

say "DONE"
