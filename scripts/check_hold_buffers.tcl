# Hold buffer area

proc say {text} {
  puts "check_hold_buffers: $text"
  flush stdout
}

proc abort {text} {
  say "FAIL cannot run: $text"
  exit 1
}

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set limit [expr {[info exists ::env(HOLD_BUFFER_MAX_PCT)] ? $::env(HOLD_BUFFER_MAX_PCT) : 10.0}]
set pattern [expr {[info exists ::env(HOLD_BUFFER_PATTERN)] ? $::env(HOLD_BUFFER_PATTERN) : "hold*"}]
set allow_none [expr {[info exists ::env(HOLD_BUFFER_ALLOW_NONE)] ? $::env(HOLD_BUFFER_ALLOW_NONE) : 0}]

say "database $odb_file"
if {$odb_file eq "" || ![file readable $odb_file]} {
  abort "no readable database (CHECK_ODB '$odb_file')"
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abort "$odb_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Sum the standard-cell and hold buffer areas
# Macros, taps, fillers and decaps are left out of the cell area. Hold buffers are the cells that the timing
# repair inserts for hold, which it names hold followed by a number.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
set others {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
      [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {![string match $pattern [$inst getName]]} continue
  if {![string match BUF* $name] && ![string match HB* $name]} {
    lappend others "[$inst getName] ($name)"
    continue
  }
  set hold_area [expr {$hold_area + $area}]
  incr hold_count
  dict incr masters $name
}
if {$cells == 0} {
  abort "no standard cells in $odb_file"
}

say [format "standard-cell area %.1f um2 in %d cells, macros excluded" $cell_area $cells]
say [format "hold buffer area %.1f um2 in %d buffers named %s" $hold_area $hold_count $pattern]
dict for {name count} $masters {
  say [format "  %-28s %6d" $name $count]
}
if {[llength $others]} {
  say "[llength $others] cells named $pattern are no buffers and are not counted: [lrange $others 0 9]"
}
# Refuse a database without hold buffers
# Every routed build has been through hold repair, so no match means that the buffers carry another name. A
# database before hold repair is checked with HOLD_BUFFER_ALLOW_NONE=1.
if {$hold_count == 0} {
  if {!$allow_none} {
    abort "no buffer is named $pattern, so the hold buffers were not found (HOLD_BUFFER_PATTERN)"
  }
  say "note: no hold buffers found, as on a database before hold repair"
}

set share [expr {100.0 * $hold_area / $cell_area}]
say [format "hold buffers %.2f%% of the standard-cell area (limit under %s%%)" $share $limit]
if {$share >= $limit} {
  say "FAIL hold buffer area"
  exit 1
}
say "PASS"
