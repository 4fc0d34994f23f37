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

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Session settings
set odb_file [setting CHECK_ODB ""]
set mode [setting CLOCK_MODE func]
set corner [setting CLOCK_CORNER slow]
set spef_file [setting CLOCK_SPEF ""]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set require_routing [setting CLOCK_ROUTED 1]

# Limits in ps, and the pin access allowance in um
# The insertion, segment and skew limits are the slow corner's. They are applied unchanged at the other corners,
# where every delay is shorter.
set clk_insertion_max [setting CLOCK_INSERTION_MAX_PS 350]
set axi_insertion_max [setting AXI_CLOCK_INSERTION_MAX_PS 420]
set trunk_budget [setting CLOCK_TRUNK_BUDGET_PS 110]
set tap_budget [setting CLOCK_TAP_BUDGET_PS 80]
set leaf_budget [setting CLOCK_LEAF_BUDGET_PS 130]
set skew_max [setting CLOCK_SKEW_MAX_PS 80]
set slew_max [setting CLOCK_SLEW_MAX_PS 80]
set pin_access [setting CLOCK_PIN_ACCESS_UM 2]
set trunk_scope [setting CLOCK_TRUNK_SCOPE tree]

# Names of the clock structure
set centre_buffer [setting CLOCK_CENTRE_BUFFER u_clk_trunk_centre]
set trunk_buffers [setting CLOCK_TRUNK_BUFFERS "u_clk_trunk_*"]
set htree_buffers [setting CLOCK_HTREE_BUFFERS "u_clk_htree_*"]
set tap_buffers [setting CLOCK_TAP_BUFFERS "u_clk_tap_*"]
set tap_nets [setting CLOCK_TAP_NETS "clk_tap_*"]
set free_buffers [setting CLOCK_FREE_BUFFERS "u_clk_free u_clk_free_t*"]
set macro_buffers [setting CLOCK_MACRO_BUFFERS "u_clk_macro_*"]
set axi_trunk_buffers [setting AXI_CLOCK_TRUNK_BUFFERS "u_axi_clk_trunk_*"]
set clone_suffix [setting CLOCK_CLONE_SUFFIX {_t[0-9]+(_[0-9]+)?$}]
# The two register-level gates are folded into root-level gates, so nine gates head branches and none sits below
# another.
set root_gate_count [setting CLOCK_ROOT_GATES 9]
set register_gate_count [setting CLOCK_REGISTER_GATES 0]
set register_gate_direct [setting CLOCK_REGISTER_GATE_DIRECT 1]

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
if {$require_routing && $spef_file eq ""} {
  abort "a routed database is judged on extracted parasitics, and no SPEF is given (CLOCK_SPEF)"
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
say "read the $tag libraries"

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

# Take the trunk layers from the grade
if {[info exists ::clock_trunk_layers]} {
  set trunk_layers [setting CLOCK_TRUNK_LAYERS $::clock_trunk_layers]
} else {
  set trunk_layers [setting CLOCK_TRUNK_LAYERS ""]
}
if {![llength $trunk_layers]} {
  abort "the grade names no trunk layers and CLOCK_TRUNK_LAYERS is empty"
}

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

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [lindex $values 0] [lindex $values end]]
}

proc driver_of {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $driver]]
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
    macro [$macro isBlock] cell $cell pin $pin]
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
# Above the first clock gate or free-branch buffer lies the trunk, and each of those cells is a root clone that
# heads the sinks below it. A clock gate below a root clone is a register-level clone. Inverters with a floating
# output are the tree builder's dummy loads.
set tree_pins {}
set root_of {}
set gate_of {}
set clones {}
set above_nets {}
set head_nets {}
set branch_nets {}
set mixed_nets {}
set inverters {}
set nested {}
set indirect {}

proc base_name {name} {
  regsub $::clone_suffix $name "" base
  return $base
}

proc walk {port head} {
  upvar #0 tree_pins tree_pins root_of root_of gate_of gate_of clones clones above_nets above_nets \
    head_nets head_nets branch_nets branch_nets mixed_nets mixed_nets inverters inverters nested nested \
    indirect indirect
  set start [get_nets -quiet $port]
  if {$start eq ""} {
    abort "no net named after the port $port"
  }
  set queue [list [list $start $head $head 0 ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net root gate direct tap
    set net_name [get_full_name $net]
    if {$root eq "" && [matches $net_name $::tap_nets]} {
      set tap $net
    }
    if {$root eq ""} {
      lappend above_nets $net
    }
    set sink_count 0
    set cell_count 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set ref [get_property $cell ref_name]
      set is_gate [string match ICG* $ref]
      if {$is_gate && [get_property $pin lib_pin_name] ne "CLK"} continue
      lappend tree_pins $pin
      set is_free [expr {$root eq "" && [matches $cell_name $::free_buffers]}]
      if {!$is_gate && !$is_free && ![string match BUF* $ref] && ![string match HB* $ref] &&
          ![string match *INV* $ref]} {
        dict set root_of [get_full_name $pin] [expr {$root eq "" ? "trunk" : $root}]
        dict set gate_of [get_full_name $pin] [expr {$gate eq "" ? "trunk" : $gate}]
        incr sink_count
        continue
      }
      incr cell_count
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend tree_pins $output
      set next [get_nets -quiet -of_objects $output]
      if {$next in {"" NULL} || ![llength [get_pins -quiet -of_objects $next -filter "direction == input"]]} continue
      if {[string match *INV* $ref]} {
        lappend inverters $cell_name
      }
      set next_root $root
      set next_gate $gate
      set next_direct 0
      if {$root eq "" && ($is_gate || $is_free)} {
        # A balance chain between the tap net and the clone counts with the clone
        set tap_net [expr {$tap eq "" ? $net : $tap}]
        dict set clones $cell_name [dict create kind [expr {$is_gate ? "gate" : "free"}] \
          base [base_name $cell_name] tap [get_full_name $tap_net] tap_net $tap_net input $pin root $cell_name]
        set next_root $cell_name
        set next_gate $cell_name
        set next_direct 1
        lappend head_nets $next
      } elseif {$is_gate && [dict exists $clones $root]} {
        if {$gate ne $root} {
          lappend nested "$cell_name below $gate"
        }
        if {!$direct} {
          lappend indirect $cell_name
        }
        dict set clones $cell_name [dict create kind register base [base_name $cell_name] tap $net_name \
          tap_net $net input $pin root $root]
        set next_gate $cell_name
      }
      lappend queue [list $next $next_root $next_gate $next_direct $tap]
    }
    if {!$sink_count} {
      lappend branch_nets $net
    } elseif {$cell_count} {
      lappend mixed_nets $net_name
    }
  }
}

say "tracing the clock networks"
walk clk ""
walk axi_clk axi_clk
if {[llength $inverters]} {
  abort "the clock tree holds inverters ([lrange $inverters 0 4]), which this check does not follow"
}

# Count the root gates and their clones
set root_clones [dict keys [dict filter $clones script {name clone} {expr {[dict get $clone kind] eq "gate"}}]]
set free_clones [dict keys [dict filter $clones script {name clone} {expr {[dict get $clone kind] eq "free"}}]]
set register_clones [dict keys [dict filter $clones script {name clone} {expr {[dict get $clone kind] eq "register"}}]]
set root_bases [lsort -unique [lmap name $root_clones {dict get $clones $name base}]]
set register_bases [lsort -unique [lmap name $register_clones {dict get $clones $name base}]]
say "[llength $tree_pins] tree pins"
say "[llength $root_bases] root gates in [llength $root_clones] clones: [join $root_bases]"
say "[llength $register_bases] register-level gates in [llength $register_clones] clones: [join $register_bases]"
say "[llength $free_clones] free-branch clones: [join [lsort $free_clones]]"
if {[llength $root_bases] != $root_gate_count} {
  fail "[llength $root_bases] root gates, $root_gate_count expected"
}
if {[llength $register_bases] != $register_gate_count} {
  fail "[llength $register_bases] register-level gates, $register_gate_count expected"
}
if {![llength $free_clones]} {
  fail "no free-branch buffer ([join $free_buffers]) heads a branch"
}
foreach entry $nested {
  fail "a third gate level: $entry"
}
foreach name [expr {$register_gate_direct ? $indirect : {}}] {
  fail "register-level clone $name does not sit at the output of its root clone [dict get $clones $name root]"
}
set trunk_sinks [dict keys [dict filter $root_of value trunk]]
if {[llength $trunk_sinks]} {
  fail "[llength $trunk_sinks] sinks hang on the trunk above the root clones: [lrange $trunk_sinks 0 9]"
}
set unreached 0
foreach name [dict keys $sinks] {
  if {![dict exists $root_of $name]} {
    if {[incr unreached] <= 10} {
      say "  not reached from a clock port: $name"
    }
  }
}
if {$unreached} {
  fail "$unreached register clock pins that no clock port reaches through the tree"
}

# Insertion delay
say "insertion delay (late arrival with the grade, limits of the slow corner)"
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
  }
  say $line
  lassign [summary [concat $flops $macros]] mean least worst
  say [format "  %-8s all %d sinks  mean %6.1f  worst %6.1f ps (limit %s)" $clock \
    [expr {[llength $flops] + [llength $macros]}] $mean $worst $limit]
  if {$mean > $limit} {
    fail [format "%s mean insertion %.1f ps over %s ps" $clock $mean $limit]
  }
  if {$worst > $limit} {
    fail [format "%s worst insertion %.1f ps over %s ps" $clock $worst $limit]
  }
}

# Latest path of each clock by stage
# Each line is one driver: its input arrival, its cell delay, the wire to the next stage by layer and the arrival
# there, all late with the grade.
proc layer_lengths {net} {
  set db_net [sta::sta_to_db_net $net]
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    return "estimate"
  }
  set lengths {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      set layer [[$shape cget -layer] getName]
      set run [expr {double(max([$box getDX], [$box getDY]) - min([$box getDX], [$box getDY])) / $::dbu}]
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $run}]
    }
  }
  return [join [lmap layer [lsort [dict keys $lengths]] {format "%s %.1f" $layer [dict get $lengths $layer]}] " "]
}

foreach clock {clk axi_clk} {
  set latest ""
  dict for {name sink} $sinks {
    if {[dict get $sink clock] ne $clock} continue
    if {$latest eq "" || [dict get $sink late] > [dict get $sinks $latest late]} {
      set latest $name
    }
  }
  if {$latest eq ""} continue
  set pin [dict get $sinks $latest pin]
  set stages {}
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set load_arrival [arrival $pin max]
    if {![llength $driver]} {
      lappend stages [format "    %-44s %-22s %6s %6.1f  %-24s %6.1f" "port $clock" "" "" 0.0 \
        [layer_lengths $net] $load_arrival]
      break
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    set input [get_pins [get_full_name $cell]/[expr {[string match ICG* $ref] ? "CLK" : "A"}]]
    set out [arrival $driver max]
    set in [arrival $input max]
    lappend stages [format "    %-44s %-22s %6.1f %6.1f  %-24s %6.1f" [get_full_name $cell] $ref $in \
      [expr {$out - $in}] [layer_lengths $net] $load_arrival]
    set pin $input
  }
  say "latest $clock sink $latest by stage: cell, input arrival, cell delay, wire by layer (um), arrival at the\
 next stage (ps)"
  foreach line [lreverse $stages] {
    say $line
  }
}

# Check the SRAM clock buffers
# Every SRAM clock pin has a buffer of its own beside the macro.
set macro_pins 0
set own_buffers 0
dict for {name sink} $sinks {
  if {![dict get $sink macro]} continue
  incr macro_pins
  set net [get_nets -of_objects [dict get $sink pin]]
  set driver [driver_of $net]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {[matches $driver $macro_buffers] && $loads == 1} {
    incr own_buffers
  } else {
    fail "SRAM clock pin $name is driven by '$driver' with $loads loads, not by a buffer of its own ([join $macro_buffers])"
  }
}
say "$own_buffers of $macro_pins SRAM clock pins on a buffer of their own"

# Trunk from the port to the centre
# The centre buffer's output is the centre of the H-tree, and every tap is measured from it.
say "segments of clk"
set trunk_outputs {}
foreach cell [get_cells -quiet $trunk_buffers] {
  set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $output] == 1 && [measured [arrival $output max]]} {
    lappend trunk_outputs [list [get_full_name $output] [arrival $output max]]
  }
}
foreach entry [lsort -real -index 1 $trunk_outputs] {
  say [format "  port to %-36s %6.1f ps" {*}$entry]
}
set centre ""
set centre_pin [get_pins -quiet $centre_buffer/Y]
if {$centre_pin eq "" || ![measured [arrival $centre_pin max]]} {
  fail "no clock arrival at the centre buffer $centre_buffer/Y, so the taps are not measured from it"
} else {
  set centre [arrival $centre_pin max]
  say [format "  trunk: port to %s/Y %6.1f ps (budget %s)" $centre_buffer $centre $trunk_budget]
  if {$centre > $trunk_budget} {
    fail [format "trunk from the port to the centre %.1f ps over %s ps" $centre $trunk_budget]
  }
}

# H-tree from the centre to the taps
set htree {}
foreach cell [get_cells -quiet $htree_buffers] {
  set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $output] == 1 && [measured [arrival $output max]]} {
    lappend htree [arrival $output max]
  }
}
if {[llength $htree]} {
  lassign [summary $htree] mean least worst
  say [format "  %d H-tree buffers, outputs at %.1f to %.1f ps" [llength $htree] $least $worst]
} else {
  say "  no H-tree buffer ([join $htree_buffers]) on the clock"
}

set taps {}
set tap_of {}
dict for {name clone} $clones {
  if {[dict get $clone kind] ne "register"} {
    dict lappend taps [dict get $clone tap] $name
    dict set tap_of [dict get $clone tap] [dict get $clone tap_net]
  }
}
set tap_arrival {}
foreach tap [lsort -dictionary [dict keys $taps]] {
  set inputs [lmap pin [get_pins -of_objects [dict get $tap_of $tap] -filter "direction == input"] {arrival $pin max}]
  dict set tap_arrival $tap [lindex [summary $inputs] 2]
  lassign [summary $inputs] mean least worst
  set driver [driver_of [dict get $tap_of $tap]]
  set line [format "  tap %-26s from %-24s clones %2d, loads at %6.1f to %6.1f ps" $tap $driver \
    [llength [dict get $taps $tap]] $least $worst]
  if {$centre ne ""} {
    append line [format ", centre to tap %6.1f ps (budget %s)" [expr {$worst - $centre}] $tap_budget]
  }
  say $line
  if {![matches $tap $tap_nets]} {
    fail "root clones [join [dict get $taps $tap]] hang on $tap, which is no tap net ([join $tap_nets])"
  } elseif {![matches $driver $tap_buffers]} {
    fail "tap net $tap is driven by '$driver', which is no tap buffer ([join $tap_buffers])"
  }
  if {$centre ne "" && $worst - $centre > $tap_budget} {
    fail [format "centre to tap %s %.1f ps over %s ps" $tap [expr {$worst - $centre}] $tap_budget]
  }
}

# Balance of the clones
# Each root clone's segment runs from its input on the tap net to the latest sink below it, through its
# register-level clone if it has one.
set own {}
set below {}
dict for {name sink} $sinks {
  if {![dict exists $gate_of $name]} continue
  dict lappend own [dict get $gate_of $name] [dict get $sink late]
  dict lappend below [dict get $root_of $name] [dict get $sink late]
}
say "  clones: own sinks and their mean arrival, input arrival, and for root clones every sink below and the\
 segment from the tap to the latest of them (ps)"
say [format "  %-40s %-24s %6s %7s %7s %6s %7s" clone "input net" own mean input below "tap to"]
foreach name [lsort -dictionary [dict keys $clones]] {
  set clone [dict get $clones $name]
  set start [arrival [dict get $clone input] max]
  set from [expr {[dict exists $tap_arrival [dict get $clone tap]] ? [dict get $tap_arrival [dict get $clone tap]] : $start}]
  set count 0
  set mean "-"
  if {[dict exists $own $name]} {
    set count [llength [dict get $own $name]]
    set mean [format %.1f [lindex [summary [dict get $own $name]] 0]]
  }
  set all "-"
  set leaf ""
  if {[dict get $clone kind] ne "register" && [dict exists $below $name]} {
    set all [llength [dict get $below $name]]
    set leaf [expr {[lindex [summary [dict get $below $name]] 2] - $from}]
  }
  say [format "  %-40s %-24s %6d %7s %7.1f %6s %7s" $name [dict get $clone tap] $count $mean $start $all \
    [expr {$leaf eq "" ? "-" : [format %.1f $leaf]}]]
  if {[dict get $clone kind] ne "register" && ![dict exists $below $name]} {
    fail "root clone $name drives no sink"
  }
  if {$leaf ne "" && $leaf > $leaf_budget} {
    fail [format "%s: tap to sinks %.1f ps over %s ps" $name $leaf $leaf_budget]
  }
}

# Trunk of axi_clk
foreach cell [get_cells -quiet $axi_trunk_buffers] {
  set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $output] == 1 && [measured [arrival $output max]]} {
    say [format "  axi_clk port to %-30s %6.1f ps" [get_full_name $output] [arrival $output max]]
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
  if {![llength $flops]} continue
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
say "transition at [llength $tree_pins] clock tree pins (limit $slew_max ps)"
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
# In the tree scope every clock net above the leaf nets is a trunk net, from the ports through the gates to the
# last buffer above the registers. A net that drives both sinks and tree cells is judged as a leaf net. A run on a
# layer below the trunk layers counts as pin access up to the allowance, and anything longer fails.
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
  if {$trunk_scope eq "tree" && [llength $mixed_nets]} {
    say "  [llength $mixed_nets] nets drive both sinks and tree cells and are judged as leaf nets:\
 [lrange $mixed_nets 0 9]"
  }

  set lowest [lindex [lsort -dictionary $trunk_layers] 0]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set wire_paths [odb::dbWirePathItr]
  set runs 0
  set off_nets 0
  set shown 0
  foreach net $trunk_nets {
    set db_net [sta::sta_to_db_net $net]
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
      fail "trunk net [$db_net getName] has no routed wire"
      continue
    }
    set lengths {}
    set net_runs 0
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
        set below [expr {[regexp {^M([0-9]+)$} $layer -> level] && [regexp {^M([0-9]+)$} $lowest -> bottom] &&
                         $level < $bottom}]
        if {!$below || $run > $pin_access} {
          if {[incr shown] <= 40} {
            say [format "  off-layer run: %-36s %-3s %6.2f um at (%.2f %.2f)" [$db_net getName] $layer $run \
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
          }
          incr runs
          incr net_runs
        }
      }
    }
    if {$net_runs} {
      incr off_nets
    }
    if {$net_runs || [llength $trunk_nets] <= 60} {
      set line [format "  %-36s" [$db_net getName]]
      foreach layer [lsort [dict keys $lengths]] {
        append line [format "  %s %.1f" $layer [dict get $lengths $layer]]
      }
      say "$line um"
    }
  }
  if {$runs} {
    fail "$runs trunk wire runs on $off_nets nets off [join $trunk_layers { and }] beyond pin access"
  } else {
    say "  every trunk run is on [join $trunk_layers { and }] or within pin access"
  }
}

# Verdict
if {$failures} {
  say "FAIL in mode $mode at corner $corner ($failures failed)"
  exit 1
}
if {!$routed} {
  say "PASS in mode $mode at corner $corner, trunk layers not run"
} else {
  say "PASS in mode $mode at corner $corner"
}
