# Clock tree checks

set failures 0

proc say {text} {
  puts "check_clock: $text"
  flush stdout
}

proc fail {text} {
  say "FAIL $text"
  incr ::failures
}

proc abort {text} {
  say "FAIL cannot run: $text"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Session settings
set odb_file [setting CHECK_ODB ""]
set mode [setting CLOCK_MODE func]
set corner [setting CLOCK_CORNER slow]
set spef_file [setting CLOCK_SPEF ""]
set flow_home [setting FLOW_HOME /opt/orfs/flow]

# Limits in ps, and the pin access allowance in um
set clk_insertion_max [setting CLOCK_INSERTION_MAX_PS 350]
set axi_insertion_max [setting AXI_CLOCK_INSERTION_MAX_PS 420]
set trunk_budget [setting CLOCK_TRUNK_BUDGET_PS 130]
set root_budget [setting CLOCK_ROOT_BUDGET_PS 80]
set leaf_budget [setting CLOCK_LEAF_BUDGET_PS 140]
set skew_max [setting CLOCK_SKEW_MAX_PS 80]
set slew_max [setting CLOCK_SLEW_MAX_PS 80]
set pin_access [setting CLOCK_PIN_ACCESS_UM 2]
set trunk_layers [setting CLOCK_TRUNK_LAYERS "M6 M7"]
set trunk_scope [setting CLOCK_TRUNK_SCOPE root]
set require_routing [setting CLOCK_ROUTED 1]
set root_gate_count [setting CLOCK_ROOT_GATES 7]

say "mode $mode, corner $corner, database $odb_file"
if {$odb_file eq "" || ![file readable $odb_file]} {
  abort "no readable database (CHECK_ODB '$odb_file')"
}
if {![file readable constraints/$mode.sdc]} {
  abort "no constraints/$mode.sdc in [pwd]"
}
if {![dict exists {slow SS fast FF typical TT} $corner]} {
  abort "corner $corner is none of slow, fast, typical"
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  abort "SPEF $spef_file is not readable"
}
if {$trunk_scope ni {root tree}} {
  abort "CLOCK_TRUNK_SCOPE $trunk_scope is neither root nor tree"
}

# Read the corner's libraries
# These are the files that the flow lists for the corner, in the flow's three threshold flavours. The macros have
# one typical view, read at every corner.
set tag [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
source $flow_home/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                  SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    if {![file readable $lib_dir/asap7sc7p5t_$name]} {
      abort "missing library $lib_dir/asap7sc7p5t_$name"
    }
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  abort "the session's time unit is not 1 ps"
}

# Read the design
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abort "$odb_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]
say "read [llength [$block getInsts]] instances"

# Set the wire models
# Clock wires are estimated on M5 because the tree is routed on the upper layers, not at the platform's thin-layer
# default of 51 ohm/um.
source $flow_home/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer [setting CLOCK_ESTIMATE_LAYER M5]

# Read the parasitics and constraints
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Free test_mode in mode shift
# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, which would leave every gated
# register unclocked. The clock network has no mux on test_mode, so its delays do not depend on the pin.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  say "test_mode left free so that the clock passes the clock gates"
}

if {$spef_file eq ""} {
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimate from global routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimate from placement"
  }
}
say "parasitics: $parasitics"

foreach clock {clk axi_clk} {
  if {[sta::find_clock $clock] eq "NULL"} {
    abort "constraints/$mode.sdc defines no clock $clock"
  }
}

proc arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}

proc measured {value} {
  return [expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e20}]
}

# Collect the register clock pins
# Clock gates are no sinks. SRAM clock pins are sinks of the register tree and are counted with the registers.
say "reading register clock arrivals"
set sinks {}
set sink_of_cell {}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  set late [arrival $pin max]
  if {[llength $clocks] != 1 || ![measured $late]} {
    lappend unclocked $name
    continue
  }
  set macro [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  dict set sinks $name [dict create clock [get_name $clocks] late $late early [arrival $pin min] \
    macro [$macro isBlock] cell $cell]
  dict set sink_of_cell [get_full_name $cell] $name
}
if {![dict size $sinks]} {
  abort "no register clock pin has a clock arrival"
}
say "[dict size $sinks] register and SRAM clock pins"
if {[llength $unclocked]} {
  foreach name [lrange $unclocked 0 19] {
    say "  no single clock arrival at $name"
  }
  fail "[llength $unclocked] register clock pins without a single clock arrival"
}

# Walk the clock networks from the ports
# The clk walk has no head above the root gates and the free-branch buffer, and each of those heads the sinks
# below it. Register-level gates stay in their root gate's branch. Inverters with a floating output are the tree
# builder's dummy loads.
set free_buffer [setting CLOCK_FREE_BUFFER u_clk_free]
set centre_buffer [setting CLOCK_CENTRE_BUFFER u_clk_trunk_centre]
set tree_pins {}
set head_of {}
set head_nets {}
set above_nets {}
set branch_nets {}
set inverters {}

proc walk {port head} {
  upvar #0 tree_pins tree_pins head_of head_of head_nets head_nets above_nets above_nets branch_nets branch_nets \
    inverters inverters
  set start [get_nets -quiet $port]
  if {$start eq ""} {
    abort "no net named after the port $port"
  }
  set queue [list [list $start $head]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net head
    if {$head eq ""} {
      lappend above_nets $net
    }
    set drives_sink 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      set is_gate [string match ICG* $ref]
      if {$is_gate && [get_property $pin lib_pin_name] ne "CLK"} continue
      lappend tree_pins $pin
      if {!$is_gate && ![string match BUF* $ref] && ![string match HB* $ref] && ![string match *INV* $ref]} {
        dict set head_of [get_full_name $pin] [expr {$head eq "" ? "trunk" : $head}]
        set drives_sink 1
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend tree_pins $output
      set next [get_nets -quiet -of_objects $output]
      if {$next in {"" NULL} || ![llength [get_pins -quiet -of_objects $next -filter "direction == input"]]} continue
      if {[string match *INV* $ref]} {
        lappend inverters [get_full_name $cell]
      }
      set next_head $head
      if {$head eq "" && ($is_gate || [get_full_name $cell] eq $::free_buffer)} {
        set next_head [get_full_name $cell]
        lappend head_nets $next
      }
      lappend queue [list $next $next_head]
    }
    if {!$drives_sink} {
      lappend branch_nets $net
    }
  }
}

say "tracing the clock networks"
walk clk ""
walk axi_clk axi_clk
if {[llength $inverters]} {
  abort "the clock tree holds inverters ([lrange $inverters 0 4]), which this check does not follow"
}
set heads [lsort -unique [dict values $head_of]]
set root_gates [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $heads axi_clk] trunk]
set root_gates [lsearch -all -inline -not -exact $root_gates $free_buffer]
say "[llength $tree_pins] tree pins, [llength $root_gates] root gates: [lsort $root_gates]"
if {[llength $root_gates] != $root_gate_count} {
  fail "[llength $root_gates] root gates with sinks, $root_gate_count expected"
}
if {$free_buffer ni $heads} {
  fail "no sink below the free-branch buffer $free_buffer"
}
if {"trunk" in $heads} {
  fail "sinks hang on the trunk above the root gates: [lrange [dict keys [dict filter $head_of value trunk]] 0 9]"
}
foreach name [dict keys $sinks] {
  if {![dict exists $head_of $name]} {
    fail "$name is a register clock pin that no clock port reaches through the tree"
  }
}

# Insertion delay
proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [lindex $values 0] [lindex $values end]]
}

say "insertion delay (late arrival with the grade)"
foreach clock {clk axi_clk} limit [list $clk_insertion_max $axi_insertion_max] {
  set flops {}
  set macros {}
  dict for {name sink} $sinks {
    if {[dict get $sink clock] ne $clock} continue
    if {[dict get $sink macro]} {
      lappend macros [dict get $sink late]
    } else {
      lappend flops [dict get $sink late]
    }
  }
  if {![llength $flops]} {
    fail "no register on $clock"
    continue
  }
  lassign [summary $flops] mean least worst
  set line [format "  %-8s %6d registers  mean %6.1f  earliest %6.1f  worst %6.1f ps" $clock [llength $flops] \
    $mean $least $worst]
  if {[llength $macros]} {
    lassign [summary $macros] macro_mean macro_least macro_worst
    append line [format "   %d SRAMs %6.1f to %6.1f ps" [llength $macros] $macro_least $macro_worst]
    set worst [expr {max($worst, $macro_worst)}]
  }
  say $line
  if {$mean > $limit} {
    fail [format "%s mean insertion %.1f ps over %s ps" $clock $mean $limit]
  }
  if {$worst > $limit} {
    fail [format "%s worst insertion %.1f ps over %s ps" $clock $worst $limit]
  }
}

# Insertion by segment on clk
set centre_pin [get_pins -quiet $centre_buffer/Y]
if {$centre_pin eq ""} {
  abort "no trunk buffer $centre_buffer"
}
set centre [arrival $centre_pin max]
say [format "  port to %s/Y %6.1f ps (budget %s)" $centre_buffer $centre $trunk_budget]
if {$centre > $trunk_budget} {
  fail [format "trunk segment %.1f ps over %s ps" $centre $trunk_budget]
}

set branch_late {}
dict for {name head} $head_of {
  if {[dict exists $sinks $name]} {
    dict lappend branch_late $head [dict get $sinks $name late]
  }
}
foreach head [concat [lsort $root_gates] [list $free_buffer]] {
  if {![dict exists $branch_late $head]} continue
  set input [get_pins $head/[expr {$head eq $free_buffer ? "A" : "CLK"}]]
  set start [arrival $input max]
  set root [expr {$start - $centre}]
  lassign [summary [dict get $branch_late $head]] mean least worst
  set leaf [expr {$worst - $start}]
  say [format "  %-36s centre to input %6.1f  input to sinks %6.1f to %6.1f ps  (%d sinks, mean %6.1f)" $head \
    $root [expr {$least - $start}] $leaf [llength [dict get $branch_late $head]] $mean]
  if {$root > $root_budget} {
    fail [format "%s: centre to root gate %.1f ps over %s ps" $head $root $root_budget]
  }
  if {$leaf > $leaf_budget} {
    fail [format "%s: root gate to registers %.1f ps over %s ps" $head $leaf $leaf_budget]
  }
}

# Pair the launch and capture registers
# Each sink's data pins are traced back to the registers and SRAMs that launch into them, through enabled
# arcs only. Clock gates are no sinks, so their enable paths are left out.
say "pairing the launch and capture registers of timed paths"
set pairs {}
foreach capture [dict keys $sinks] {
  set to [dict get $sinks $capture]
  set data [get_pins -quiet -of_objects [dict get $to cell] -filter "direction == input && !is_clock"]
  if {![llength $data]} continue
  foreach start [get_fanin -to $data -startpoints_only -only_cells -flat] {
    set start_name [get_full_name $start]
    if {![dict exists $sink_of_cell $start_name]} continue
    set launch [dict get $sink_of_cell $start_name]
    set from [dict get $sinks $launch]
    set key "[dict get $from clock] [dict get $to clock]"
    set skew [expr {abs([dict get $from late] - [dict get $to late])}]
    set setup [expr {[dict get $from late] - [dict get $to early]}]
    set hold [expr {[dict get $to late] - [dict get $from early]}]
    set variation [expr {max($setup, $hold)}]
    if {![dict exists $pairs $key]} {
      dict set pairs $key [dict create count 0 skew -1.0 variation 0.0]
    }
    set entry [dict get $pairs $key]
    dict incr entry count
    dict set entry variation [expr {max([dict get $entry variation], $variation)}]
    if {$skew > [dict get $entry skew]} {
      dict set entry skew $skew
      dict set entry launch $launch
      dict set entry capture $capture
    }
    dict set pairs $key $entry
  }
}

# Skew within each clock and between the clocks
# The judged skew of a pair is the difference of the late arrivals at its two clock pins. The figure with the
# grade's variation (late launch against early capture and the reverse, with no common path credit) is printed
# for information, and so is OpenSTA's own figure, which also counts the clock gates' enable checks.
say "skew over register pairs of timed paths (judged: difference of the late arrivals)"
foreach key {{clk clk} {axi_clk axi_clk} {clk axi_clk} {axi_clk clk}} {
  lassign $key launch capture
  if {![dict exists $pairs $key]} {
    fail "no timed register pair from $launch to $capture"
    continue
  }
  set entry [dict get $pairs $key]
  say [format "  %-7s to %-7s %7d pairs, skew %6.1f ps (%s %.1f to %s %.1f), with variation %6.1f ps" $launch \
    $capture [dict get $entry count] [dict get $entry skew] [dict get $entry launch] \
    [dict get $sinks [dict get $entry launch] late] [dict get $entry capture] \
    [dict get $sinks [dict get $entry capture] late] [dict get $entry variation]]
  if {[dict get $entry skew] > $skew_max} {
    fail [format "skew from %s to %s %.1f ps over %s ps" $launch $capture [dict get $entry skew] $skew_max]
  }
}

foreach clock {clk axi_clk} {
  set flops {}
  set all {}
  dict for {name sink} $sinks {
    if {[dict get $sink clock] ne $clock} continue
    lappend all [dict get $sink late]
    if {![dict get $sink macro]} {
      lappend flops [dict get $sink late]
    }
  }
  lassign [summary $flops] mean least worst
  lassign [summary $all] all_mean all_least all_worst
  sta::redirect_string_begin
  sta::report_clk_skew [list [sta::find_clock $clock]] [sta::scenes] setup 0 2
  set text [sta::redirect_string_end]
  set reported "none"
  if {[regexp {(-?[0-9.]+) +clock uncertainty} $text -> uncertainty] &&
      [regexp {(-?[0-9.]+) +setup skew} $text -> value]} {
    set reported [format "%.1f ps" [expr {abs($value - $uncertainty)}]]
  }
  say [format "  %-8s spread of late arrivals %6.1f ps at the registers, %6.1f ps with the SRAMs" $clock \
    [expr {$worst - $least}] [expr {$all_worst - $all_least}]]
  say "  $clock OpenSTA setup skew $reported"
}

# Transition at every tree pin
say "transition at [llength $tree_pins] clock tree pins"
set over 0
set worst 0.0
set worst_pin ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {![measured $slew]} {
    fail "no slew at [get_full_name $pin]"
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_max} {
    say [format "  over: %-60s %6.1f ps" [get_full_name $pin] $slew]
    incr over
  }
}
say [format "  worst transition %.1f ps at %s" $worst $worst_pin]
if {$over} {
  fail "$over clock tree pins over $slew_max ps of transition"
}

# Trunk layers
# A run on a layer below the trunk layers counts as pin access up to the allowance, and anything longer fails.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  say "trunk layers NOT RUN: the database has no routed wires"
  if {$require_routing} {
    fail "trunk layers not checked on an unrouted database"
  }
} else {
  if {$trunk_scope eq "root"} {
    set trunk_nets [concat $above_nets $head_nets]
  } else {
    set trunk_nets $branch_nets
  }
  say "trunk layers on [llength $trunk_nets] nets ($trunk_scope scope): [join $trunk_layers { and }] only,\
 with pin access up to $pin_access um below"

  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set wire_paths [odb::dbWirePathItr]
  set runs 0
  foreach net $trunk_nets {
    set db_net [sta::sta_to_db_net $net]
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
      fail "trunk net [$db_net getName] has no routed wire"
      continue
    }
    set lengths {}
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $path]} {
      while {[$wire_paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} continue
        set layer [[$shape cget -layer] getName]
        set long [expr {max([$box getDX], [$box getDY])}]
        set wide [expr {min([$box getDX], [$box getDY])}]
        set run [expr {double($long - $wide) / $dbu}]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $run}]
        if {$layer in $trunk_layers} continue
        set low [regexp {^M[1-5]$} $layer]
        if {!$low || $run > $pin_access} {
          say [format "  off-layer run: %-36s %-3s %6.2f um at (%.2f %.2f)" [$db_net getName] $layer $run \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
          incr runs
        }
      }
    }
    set line [format "  %-36s" [$db_net getName]]
    foreach layer [lsort [dict keys $lengths]] {
      append line [format "  %s %.1f" $layer [dict get $lengths $layer]]
    }
    say "$line um"
  }
  if {$runs} {
    fail "$runs trunk wire runs off [join $trunk_layers { and }] beyond pin access"
  } else {
    say "  every trunk run is on [join $trunk_layers { and }] or within pin access"
  }
}

# Verdict
if {$failures} {
  say "FAIL $failures checks in mode $mode at corner $corner"
  exit 1
}
if {!$routed} {
  say "PASS in mode $mode at corner $corner, trunk layers not run"
} else {
  say "PASS in mode $mode at corner $corner"
}
