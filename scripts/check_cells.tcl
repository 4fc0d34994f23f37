# Cell mix checks

proc say {text} {
  puts "check_cells: $text"
  flush stdout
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

set odb_file [setting CHECK_ODB ""]
set slvt_max [setting SLVT_MAX_PCT 28.0]
set gated_min [setting GATED_MIN_PCT 95.0]
set failures 0

say "database $odb_file"
if {$odb_file eq "" || ![file readable $odb_file]} {
  abort "no readable database (CHECK_ODB '$odb_file')"
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abort "$odb_file holds no block"
}

# Count the logic cells
# Tap cells, fill, decaps and macros are no logic cells, so they stay out of the SLVT share.
set instances 0
set logic 0
set slvt 0
set macros 0
set physical {}
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name -> kind]} {
    dict incr physical $kind
    continue
  }
  incr logic
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$logic == 0} {
  abort "no logic cells in $odb_file"
}
say "$instances instances: $logic logic cells, $macros macros,\
 [join [lmap kind {TAPCELL FILLER DECAP} {format "%d %s" [expr {[dict exists $physical $kind] ? [dict get $physical $kind] : 0}] $kind}] {, }]"
say "logic cell instances $logic"

set slvt_pct [expr {100.0 * $slvt / $logic}]
say [format "SLVT %d of %d logic cells, %.1f%% (at most %.1f%%)" $slvt $logic $slvt_pct $slvt_max]
if {$slvt_pct > $slvt_max} {
  say "FAIL SLVT share"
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
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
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
set unclocked 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name] && ![string match SDF* $name]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    if {[incr unclocked] <= 10} {
      say "  flop [$inst getName] has no clock net"
    }
    continue
  }
  incr flops
  incr gated [gated_clock [$clock getNet] 0]
}
if {$unclocked} {
  say "FAIL $unclocked flops without a clock net"
  incr failures
}
if {$flops == 0} {
  abort "no clocked flops in $odb_file"
}
set gated_pct [expr {100.0 * $gated / $flops}]
say [format "%d of %d flops behind a clock gate, %.1f%% (at least %.1f%%)" $gated $flops $gated_pct $gated_min]
if {$gated_pct < $gated_min} {
  say "FAIL clock gating share"
  incr failures
}

if {$failures > 0} {
  say "FAIL ($failures failed)"
  exit 1
}
say "PASS"
