# Repair steps of the later stages

# Time the reset ports for hold as mode shift does
# In mode shift, test_mode passes rst_n and axi_rst_n to the logic and the tester drives them like any other input,
# with no delay after the mean clock arrival. Mode func drops their hold check, and the stages time func only, so
# the shift check is added here and hold repair builds the delay on each port. Every other hold check of mode shift
# has its twin in mode func with the same budget. The bypass paths from the reset ports to the registers' resets
# exist in shift only, but they run through the reset tree and had 67 ps of hold slack in sign-off run s7.
proc time_resets_as_shift {} {
  foreach {port clock} {rst_n clk axi_rst_n axi_clk} {
    set_input_delay -min 0 {*}[at_mean_arrival $clock] [get_ports $port]
  }
  unset_path_exceptions -hold -from [get_ports {rst_n axi_rst_n}]
}

# Repair slew and capacitance with the test inputs free
# Both modes hold scan_en and test_mode by case analysis, so design repair would skip their nets (test_mode reached
# the root clock gates' SE pins at 206 ps in s1). The stages time mode func, which holds both at 0. The margin is a
# percentage of each limit.
proc repair_slew {margin} {
  set test_inputs [get_ports {scan_en test_mode}]
  unset_case_analysis $test_inputs
  repair_design -slew_margin $margin -cap_margin [expr {min($margin, $::env(REPAIR_CAP_MARGIN))}] -verbose
  set_case_analysis 0 $test_inputs
}

# Names of the clock ports
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend ports [get_full_name $source] }
  }
  return $ports
}

# Pins and ports over the slew limit, as {data clock}
# The clock network is left to the clock tree: neither the design repair nor these stages edit it, and after the
# global route of trial g3 its only violations were six leaf buffer inputs of the value ring and the trunk's middle
# buffer.
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 5000
  set report [sta::redirect_string_end]
  set clocks [clock_ports]
  set data {}
  set clock {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    if {[string first / $name] < 0} {
      set on_clock [expr {$name in $clocks}]
    } else {
      set pin [get_pins -quiet $name]
      set on_clock [expr {$pin ne "" && [sta::is_clock $pin]}]
    }
    if {$on_clock} { lappend clock $name } else { lappend data $name }
  }
  if {[llength $data] + [llength $clock] >= 5000} { error "slew_violations: the report was cut at 5000 rows" }
  return [list $data $clock]
}

# Ports whose nets are over the slew limit
# A port net's slew shows at the port for an output and at the loads for an input, so each violation is traced to
# its net.
proc slow_ports {} {
  set block [ord::get_db_block]
  set ports {}
  foreach name [lindex [slew_violations] 0] {
    if {[string first / $name] < 0} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ni $ports} { lappend ports [$bterm getName] }
    }
  }
  return $ports
}

# Input ports whose paths have less hold slack than a margin
# Clock ports and the inputs held by case analysis start no data path and are left out.
proc late_ports {margin} {
  set clocks [clock_ports]
  set ports {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    set path [lindex [find_timing_paths -from $port -path_delay min] 0]
    if {$path ne "" && [get_property $path slack] < $margin} { lappend ports $name }
  }
  return $ports
}

# Put a buffer by a port
# insert_buffer -net moves every load of the net behind the new buffer. For an output port the cell loads go back
# ahead of it, so that only the port hangs on the buffer: round 2 of the ECO left one load behind its port buffer at
# the far end of the die, and the wire ran 190 um to the port and back.
proc buffer_port {name cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set label [string map {[ _ ] ""} $name]
  set buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $cell \
    -location $location -buffer_name ${prefix}_$label -net_name ${prefix}_$label]]
  set port_net [$bterm getNet]
  set feed [[$buffer findITerm A] getNet]
  if {[[$buffer findITerm Y] getNet] eq $port_net} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm getInst] eq $buffer || ![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $feed
    }
  }
  return $buffer
}

# Buffer the slow ports and the late input ports
proc buffer_ports {stage hold_margin} {
  set slow [slow_ports]
  foreach name $slow { buffer_port $name BUFx6f_ASAP7_75t_R slew_port }
  puts "$stage: [llength $slow] ports over the slew limit get a buffer: $slow"
  if {$hold_margin eq ""} return
  set late [late_ports $hold_margin]
  foreach name $late { buffer_port $name BUFx2_ASAP7_75t_L hold_port }
  puts "$stage: [llength $late] input ports under $hold_margin ps of hold slack get a buffer: $late"
}

# Count the slew and capacitance violations with the test inputs free, as {data clock capacitance}
proc electrical_violations {} {
  set test_inputs [get_ports {scan_en test_mode}]
  unset_case_analysis $test_inputs
  lassign [slew_violations] data clock
  set counts [list [llength $data] [llength $clock] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 $test_inputs
  return $counts
}

# Report the worst slacks and the electrical violations
proc report_repair {stage label} {
  lassign [electrical_violations] slew clock capacitance
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "%s: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $stage $label $setup \
    $hold $slew $capacitance]
  puts "$stage: $label: $clock clock pins over the slew limit, left to the clock tree"
  flush stdout
}

# Fix every cell of the clock network in place
# The legalizer otherwise moves clock buffers and clones aside for repair buffers, and the incremental global route
# must then route the moved trunk nets again on their wide rule. In the first clean build (c1) that route stopped
# with GRT-0232 at the tap buffer u_clk_tap_1, where clk_htree_1_0 and clk_tap_1 had needed the full route's 29
# extra iterations and a dropped rule. Returns the number of cells fixed.
proc fix_clock_cells {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk axi_clk} { lappend queue [$block findNet $port] }
  set fixed 0
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master]} continue
      if {[[$iterm getMTerm] getName] ni {A CLK}} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
        $inst setPlacementStatus FIRM
        incr fixed
      }
      set out [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$out ne "NULL"} { lappend queue $out }
    }
  }
  return $fixed
}

# Count the violations in a report of the detailed router
# Each violation starts a line "violation type:". A missing report is an error, since the router writes one, empty
# or not, whenever it ends.
proc drc_violations {path} {
  if {![file exists $path]} { error "no router report $path" }
  set file [open $path]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Remove the wires of the named nets, which then route again from their global guides
# Special nets keep theirs. Returns the number of nets that had wires.
proc remove_wires {names} {
  set block [ord::get_db_block]
  set removed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return $removed
}

# Route in detail and return why the router stopped, if it stopped for a reason that a new routing process clears
# Each reason is "DRT-1231 PIN" for a pin that the router found without access point, or "DRT-0206" for a net that
# its final connectivity check found open. Any other failure of the router is an error.
proc route_detail {stage} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_final_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/eco_final_maze.log -verbose 1
  } message]
  set log [utl::teeStringEnd]
  puts "$stage: [clock_route_unblock] routing blockages of the clock trunk removed"
  if {!$failed} { return {} }
  set reasons {}
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    if {"DRT-1231 $pin" ni $reasons} { lappend reasons "DRT-1231 $pin" }
  }
  if {[regexp {DRT-0206} "$message $log"]} { lappend reasons DRT-0206 }
  if {![llength $reasons]} { error "$stage: detailed route failed: $message" }
  return $reasons
}

# Remove the routing blockages on M5 that keep the clock trunk on M7 while the detailed router runs
# (clock_guides.tcl). Only the block's own obstructions count; the macros' lie in their masters.
proc clock_route_unblock {} {
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[$obstruction getInstance] ne "NULL"} continue
    if {[[[$obstruction getBBox] getTechLayer] getName] ne "M5"} continue
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  return $removed
}

# Hold the route to no violation, fill, connect the supplies and write the stage's database
# On build m2 the router's second run, after a DRT-1231 stop in the first, ended after 64 iterations with 404
# violations, and the stage wrote its database as if routed clean.
proc finish_route {stage} {
  if {![design_is_routed]} { error "$stage: the design has unrouted nets" }
  set violations [drc_violations $::env(REPORTS_DIR)/eco_final_drc.rpt]
  if {$violations} { error "$stage: the detailed route left $violations violations (eco_final_drc.rpt)" }
  puts "$stage: detailed route clean"
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "$stage: PASS, wrote 6_1_fill.odb"
}

# Register and macro clock pins over a slew limit at the loaded corners, as a dict of net name to pin names
# Sign-off holds every register's clock pin to 60 ps at the typical corner on ASAP7, below the 80 ps that the
# constraints set on the clock network. Clock gates and buffers are tree pins, which the clock check judges. The
# stages load SS and FF, and a leaf net's slew is mostly its wire's, so SS reads a little above TT: on build m4
# the worst pin read 74.9 ps at SS and 73.2 ps at TT (sign-off run of m4).
proc clock_sink_slew_violations {limit} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} continue
    if {[get_property $pin slew_max] <= $limit} continue
    set net [$iterm getNet]
    dict lappend found [$net getName] [get_full_name $pin]
  }
  return $found
}

# Clock buffer inputs over a limit below the trunk, by net
# The trunk's own buffers are left out: they are BUFx24 already.
proc clock_buffer_slew_violations {limit} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [regexp {^u_clk_(trunk|htree|spine|tap)} [$inst getName]]} continue
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/A]
    if {$pin eq "" || ![sta::is_clock $pin] || [get_property $pin slew_max] <= $limit} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst] }
    }
    if {$driver eq "" || [regexp {^u_clk_(trunk|htree|spine|tap)} [$driver getName]]} continue
    dict lappend found [$net getName] [get_full_name $pin]
  }
  return $found
}

# Repair the leaf nets whose register clock pins are over the limit
# The leaf's driver is resized up the buffer ladder, and a driver that is already the largest is split: a twin fed
# from the same net takes the pins over the limit. Neither adds a level to the tree, whereas a buffer in front of
# the pins (the final ECO of build m5) made the latest sink one stage later. Returns {resized split}.
set ::clock_leaf_ladders {{BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} {ICGx4 ICGx5 ICGx6p67DC ICGx8DC}}

proc repair_clock_leaves {violations} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  set split 0
  dict for {net_name pins} $violations {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "repair_clock_leaves: $net_name has no driver" }
    set master [[$driver getMaster] getName]
    set ladder {}
    if {[regexp {^(\w+)_(ASAP7_75t_\w+)$} $master -> size flavour]} {
      foreach candidate $::clock_leaf_ladders {
        if {$size in $candidate} { set ladder $candidate }
      }
    }
    if {![llength $ladder]} {
      error "repair_clock_leaves: $net_name is driven by $master, which is on no ladder"
    }

    # Resize the driver
    set step [lsearch $ladder $size]
    if {$step < [llength $ladder] - 1} {
      set larger [lindex $ladder [expr {$step + 1}]]_$flavour
      $driver swapMaster [[ord::get_db] findMaster $larger]
      # Free the driver, fixed with the clock network, so that legalization makes room for its new width
      $driver setPlacementStatus PLACED
      puts [format "repair_clock_leaves: %s %s to %s for %d pins of %s" [$driver getName] $master $larger \
        [llength $pins] $net_name]
      incr resized
      continue
    }

    # Split the net
    if {[string match ICG* $size]} {
      puts "repair_clock_leaves: the clock gate [$driver getName] is the largest, [llength $pins] pins of $net_name left"
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach name $pins {
      set box [[[sta::sta_to_db_pin [get_pins $name]] getInst] getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    incr split
    set index 0
    while {[$block findInst [set name u_clk_split_[incr index]]] ne "NULL"} {}
    set twin [odb::dbInst_create $block [$driver getMaster] $name]
    $twin setLocation [expr {int($sx / [llength $pins])}] [expr {int($sy / [llength $pins])}]
    $twin setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType SIGNAL
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $leaf
    foreach pin_name $pins {
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      $iterm disconnect
      $iterm connect $leaf
    }
    puts [format "repair_clock_leaves: %d pins of %s moved to the twin %s at (%.2f, %.2f)" [llength $pins] \
      $net_name $name [expr {$sx / [llength $pins] / $dbu}] [expr {$sy / [llength $pins] / $dbu}]]
  }
  global_connect
  return [list $resized $split]
}

# Split the data nets that stay over the slew limit behind a buffer or an inverter
# Design repair here times the nets on the flow's extraction, and on a changed net with no wire at all (EST-0027),
# so it sizes drivers but cannot see a routed net whose wire resistance makes the slew. Build m10 kept one such net
# through three passes: net22568, 52 loads within 12 by 7 um of a BUFx24 placement repair buffer, 28 ps at the
# driver and up to 159.8 ps at its loads at FF (sign-off run s18), with 4.7 kohm of wire in 150 resistors. Its
# driver is the largest buffer, so each net is split instead: a twin of the driver, fed from the driver's input,
# drives the loads that lie nearer to the centre of the pins over the limit than to the driver, and sits at their
# centre. A twin adds no stage, as in repair_clock_leaves. Nets behind any other cell are only reported. Returns
# the number of nets split.
proc split_slew_nets {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set test_inputs [get_ports {scan_en test_mode}]
  unset_case_analysis $test_inputs
  set names [lindex [slew_violations] 0]
  set_case_analysis 0 $test_inputs
  set nets [dict create]
  foreach name $names {
    if {[string first / $name] < 0} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "$stage: the slew violation $name is no pin" }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm getIoType] eq "INPUT"} { dict lappend nets [$net getName] $iterm }
  }
  set split 0
  dict for {net_name violators} $nets {
    set net [$block findNet $net_name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength [$net getBTerms]] || [$net isDoNotTouch]} {
      puts "$stage: $net_name has [llength $violators] loads over the slew limit and no cell driver, left"
      continue
    }
    set master [$driver getMaster]
    if {![regexp {^(BUF|INV)x} [$master getName]]} {
      puts "$stage: $net_name has [llength $violators] loads over the slew limit behind [$master getName], left"
      continue
    }
    # The centre of the pins over the limit, and the loads nearer to it than to the driver
    lassign [pin_centre $violators] cx cy
    lassign [pin_centre [list [$driver findITerm A]]] dx dy
    set moved {}
    foreach iterm $loads {
      lassign [pin_centre [list $iterm]] x y
      if {hypot($x - $cx, $y - $cy) < hypot($x - $dx, $y - $dy)} { lappend moved $iterm }
    }
    lassign [pin_centre $moved] tx ty
    set index 0
    while {[$block findInst [set name slew_split_[incr index]]] ne "NULL"} {}
    set twin [odb::dbInst_create $block $master $name]
    set width [[$twin getBBox] getDX]
    set height [[$twin getBBox] getDY]
    $twin setLocation [expr {int($tx - $width / 2)}] [expr {int($ty - $height / 2)}]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType SIGNAL
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $twin_net
    }
    puts [format "%s: %d of %d loads of %s (%d over the slew limit, driver %s %s) moved to the twin %s at (%.2f, %.2f)" \
      $stage [llength $moved] [llength $loads] $net_name [llength $violators] [$driver getName] [$master getName] \
      $name [expr {$tx / $dbu}] [expr {$ty / $dbu}]]
    incr split
  }
  global_connect
  return $split
}

# Centre of a list of instance pins, in database units, from their cells' boxes
proc pin_centre {iterms} {
  if {![llength $iterms]} { error "pin_centre: no pins" }
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}
