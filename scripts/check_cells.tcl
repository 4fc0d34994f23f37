# Cell mix checks: SLVT share and flops behind clock gates
#
# Usage: CHECK_ODB=... openroad -no_init -exit scripts/check_cells.tcl
# Optional: SLVT_MAX_PCT (28), GATED_MIN_PCT (95)

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set slvt_max [expr {[info exists ::env(SLVT_MAX_PCT)] ? $::env(SLVT_MAX_PCT) : 28.0}]
set gated_min [expr {[info exists ::env(GATED_MIN_PCT)] ? $::env(GATED_MIN_PCT) : 95.0}]
set failures 0

# Count the instances by threshold voltage
set instances 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAP* [$master getName]] || [string match *FILL* [$master getName]]} {
    continue
  }
  incr instances
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$instances == 0} {
  puts "check_cells: FAIL no standard cells in $::env(CHECK_ODB)"
  exit 1
}
set slvt_pct [expr {100.0 * $slvt / $instances}]
puts [format "check_cells: SLVT %d of %d instances, %.1f%% (at most %.1f%%)" $slvt $instances $slvt_pct $slvt_max]
if {$slvt_pct > $slvt_max} {
  puts "check_cells: FAIL SLVT share"
  incr failures
}

# Trace each flop's clock back through buffers and inverters
# A flop is gated when an ICG cell lies between it and the clock port.
proc gated_clock {net depth} {
  if {$depth > 64} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {[string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name] || [string match HB* $name]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [gated_clock [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
    return 0
  }
  return 0
}

set flops 0
set gated 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name] && ![string match SDF* $name]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    puts "check_cells: FAIL flop [$inst getName] has no clock net"
    incr failures
    continue
  }
  incr flops
  incr gated [gated_clock [$clock getNet] 0]
}
if {$flops == 0} {
  puts "check_cells: FAIL no flops found"
  exit 1
}
set gated_pct [expr {100.0 * $gated / $flops}]
puts [format "check_cells: %d of %d flops behind a clock gate, %.1f%% (at least %.1f%%)" $gated $flops $gated_pct $gated_min]
if {$gated_pct < $gated_min} {
  puts "check_cells: FAIL clock gating share"
  incr failures
}

if {$failures > 0} {
  puts "check_cells: FAIL"
  exit 1
}
puts "check_cells: PASS"
