# Placed-design checks for CI

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CI_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(CI_MODE)
set failures {}
puts "ci_checks: mode $mode on $::env(CI_ODB)"

# Record object queries that match nothing
# Every query of the committed SDC goes through these wrappers while it is read, and each of its patterns is
# looked up alone, so that a name that matches nothing is caught even inside a list whose other names match.
set ::ci_watch 0
set ::ci_unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        if {$word ne "-quiet"} {
          lappend options $word
        }
      } else {
        lappend patterns {*}$word
      }
    }
    if {$::ci_watch} {
      foreach pattern $patterns {
        if {[llength [::ci_original_COMMAND -quiet {*}$options $pattern]] == 0} {
          lappend ::ci_unmatched "COMMAND $options $pattern"
        }
      }
    }
    if {[llength $patterns] == 0} {
      return [::ci_original_COMMAND -quiet {*}$options]
    }
    return [::ci_original_COMMAND -quiet {*}$options $patterns]
  }]
}

# Read the mode's constraints
set ::ci_watch 1
source constraints/$mode.sdc
set ::ci_watch 0
foreach query $::ci_unmatched {
  lappend failures "constraint matches nothing: $query"
}
puts "ci_checks: [llength $::ci_unmatched] constraints that match nothing"

# Check for unconstrained endpoints
# The first stages of the reset synchronizers are bounded only by set_max_delay from their unclocked ports, which
# check_setup lists as unconstrained. Those endpoints are left out when every start of theirs is a reset port.
# Only mode func is checked. In mode shift every ICG has SE held at 1, which OpenSTA propagates no clock
# through, so the registers behind the gates show as unclocked although sign-off times them.
set reset_ports {rst_n axi_rst_n}
if {$mode eq "func"} {
  set unconstrained 0
  foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
    set kept {}
    foreach item [lrange $problem 1 end] {
      set name [expr {[catch {get_full_name $item} full] ? $item : $full}]
      set object [get_pins $name]
      if {[llength $object] == 0} {
        set object [get_ports $name]
      }
      set starts {}
      if {[llength $object] > 0} {
        set starts [lmap start [get_fanin -to $object -startpoints_only -flat] {get_full_name $start}]
      }
      if {[llength $starts] == 0 || [llength [lsearch -all -inline -not -regexp $starts "^([join $reset_ports |])\$"]] > 0} {
        lappend kept $name
      }
    }
    if {[llength $kept] > 0} {
      lappend failures "[lindex $problem 0] [llength $kept] left after the reset synchronizers, first: [lrange $kept 0 4]"
      incr unconstrained [llength $kept]
    }
  }
  puts "ci_checks: $unconstrained unconstrained or unclocked endpoints"
}

# Check the macros
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "ci_checks: [llength $macros] macros checked"

# Check the supply connections
# The placed cells are not yet on their rows, so the grid is checked as at floorplanning and every cell's own
# supply pins are checked for a net.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
    lappend failures "power grid of $net has unconnected parts"
  }
}
puts "ci_checks: $floating supply pins off their nets"

# Report the verdict
foreach failure $failures {
  puts "ci_checks: FAIL $failure"
}
if {[llength $failures] == 0} {
  puts "ci_checks: PASS ($mode)"
} else {
  puts "ci_checks: FAIL ([llength $failures] problems in mode $mode)"
}
