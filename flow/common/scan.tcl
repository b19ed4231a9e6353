# Scan insertion and stitching

# Return the net of a port, creating it if the port is unconnected
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Return the output iterm or input port that drives a net
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Remove tie cells whose output no longer has a load
proc scan_remove_dead_ties {nets} {
  foreach net $nets {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength $ties] == 1 && [string match TIE* [[[lindex $ties 0] getMaster] getName]]} {
      odb::dbInst_destroy [lindex $ties 0]
      odb::dbNet_destroy $net
    }
  }
}

# Name the clock port that a register or macro clock pin hangs from,
# through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      ICG* {set net [[$inst findITerm CLK] getNet]}
      BUF* - INV* - HB* - CKINV* {set net [[$inst findITerm A] getNet]}
      default {error "scan: clock of [[$iterm getInst] getName] passes through $master"}
    }
  }
  error "scan: clock of [[$iterm getInst] getName] has no driver"
}

# Swap every flip-flop for its scan twin and tie every test enable to scan_en
# The twins keep D, CLK and QN and add SI and SE. SDFH has only QN, as the
# flops that synthesis gives do, so the logic is unchanged.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [scan_port_net scan_en]
  set swapped 0
  set old_nets {}

  # Swap the flip-flops
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      continue
    }
    if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
      if {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "scan: [$inst getName] is $master, which has no scan twin"
      }
      continue
    }
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
      error "scan: no SDF${edge}${drive}_ASAP7_75t_${vt} for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
  }

  # Join the test enables of the clock gates
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net ne "NULL"} {
      $se disconnect
      lappend old_nets $net
    }
    $se connect $scan_en
    incr gates
  }
  scan_remove_dead_ties [lsort -unique $old_nets]
  puts "scan: $swapped flip-flops swapped, $gates clock gates on scan_en"
}

# Tell whether a register samples another clock domain or an asynchronous
# port through logic alone, which makes it a synchronizer's first stage.
# Ports take the domain of the first pattern in port_domains that matches
# them, else the register's own.
proc scan_first_stage {flop domain port_domains} {
  set todo [list [[$flop findITerm D] getNet]]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [scan_driver $net]
    if {$driver eq ""} {
      continue
    }
    if {[string match *dbBTerm* $driver]} {
      foreach {pattern port_domain} $port_domains {
        if {[string match $pattern [$driver getName]]} {
          if {$port_domain ne $domain} {
            return 1
          }
          break
        }
      }
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      if {[scan_clock_root [$inst findITerm CLK]] ne $domain} {
        return 1
      }
      continue
    }
    if {[$master getType] eq "BLOCK"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match -nocase *clk* [[$iterm getMTerm] getName]] &&
            [scan_clock_root $iterm] ne $domain} {
          return 1
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend todo [$iterm getNet]
      }
    }
  }
  return 0
}

# Order registers in a loop that starts near one point and ends near
# another: out along one half in bands, back along the other, reversing
# direction in every band. The halves are split across x or across y,
# whichever brings the ends closer to the scan ports.
proc scan_loop {points axis} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round(5.4 * $dbu)}]
  set along [expr {$axis eq "x" ? 1 : 2}]
  set across [expr {$axis eq "x" ? 2 : 1}]
  set points [lsort -integer -index $along $points]
  set middle [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$middle - 1}]] [lrange $points $middle end]] \
          direction {increasing decreasing} {
    set rows {}
    foreach point $part {
      dict lappend rows [expr {[lindex $point $across] / $band}] $point
    }
    set turn 0
    foreach row [lsort -integer -$direction [dict keys $rows]] {
      set sense [expr {$turn % 2 ? "decreasing" : "increasing"}]
      foreach point [lsort -integer -$sense -index $along [dict get $rows $row]] {
        lappend order $point
      }
      incr turn
    }
  }
  return $order
}

proc scan_order {flops start end} {
  set points {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend points [list $flop $x $y]
  }
  set best {}
  set best_length 0
  foreach axis {x y} {
    set loop [scan_loop $points $axis]
    foreach order [list $loop [lreverse $loop]] {
      lassign [lindex $order 0] - x1 y1
      lassign [lindex $order end] - x2 y2
      set length [expr {abs($x1 - [lindex $start 0]) + abs($y1 - [lindex $start 1]) +
                        abs($x2 - [lindex $end 0]) + abs($y2 - [lindex $end 1])}]
      if {$best eq "" || $length < $best_length} {
        set best $order
        set best_length $length
      }
    }
  }
  return [lmap point $best {lindex $point 0}]
}

# Return the centre of a port's pin
proc scan_pin_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch one chain per entry of domains, in the order of scan_in and
# scan_out. Chains that share a domain split its registers east to west.
# Each SDFH inverts, so a chain of odd length ends in an inverter and
# every chain shifts its input unchanged to its output.
proc scan_stitch {domains port_domains report} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Group the registers by clock domain
  set by_domain {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict lappend by_domain [scan_clock_root [$inst findITerm CLK]] $inst
    }
  }
  foreach domain [dict keys $by_domain] {
    if {$domain ni $domains} {
      error "scan: registers of clock $domain belong to no chain"
    }
  }

  # Split each domain among its chains from west to east
  set chains {}
  foreach domain [lsort -unique $domains] {
    set share [lsearch -all $domains $domain]
    set flops {}
    foreach flop [dict get $by_domain $domain] {
      lappend flops [list $flop [lindex [$flop getLocation] 0]]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $share]
    set index 0
    foreach chain $share {
      set first [expr {$index * [llength $flops] / $count}]
      set last [expr {($index + 1) * [llength $flops] / $count - 1}]
      dict set chains $chain [lmap entry [lrange $flops $first $last] {lindex $entry 0}]
      incr index
    }
  }

  set file [open $report w]
  puts $file "chain\tposition\tinverted\tregister"
  foreach chain [lsort -integer [dict keys $chains]] {
    set domain [lindex $domains $chain]
    set order [scan_order [dict get $chains $chain] \
      [scan_pin_point "scan_in\[$chain\]"] [scan_pin_point "scan_out\[$chain\]"]]

    # Move the last register that is no first stage to the end
    for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![scan_first_stage [lindex $order $tail] $domain $port_domains]} {
        break
      }
    }
    if {$tail < 0} {
      error "scan: chain $chain has only first stages"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    # Link scan_in, the registers and scan_out
    set net [scan_port_net "scan_in\[$chain\]"]
    set position 0
    foreach flop $order {
      [$flop findITerm SI] connect $net
      puts $file "$chain\t$position\t[expr {$position % 2}]\t[$flop getName]"
      set qn [$flop findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_${chain}_$position"]
        $qn connect $net
      }
      incr position
    }

    # Drive scan_out through a buffer or an inverter beside the last register
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      set old_name [$old getName]
      scan_remove_dead_ties [list $old]
      # A net that keeps other loads must not keep the port's name, or the
      # written netlist drives the port from both.
      set kept [$block findNet $old_name]
      if {$kept ne "NULL"} {
        $kept rename "scan_out_${chain}_tied"
      }
    }
    set kind [expr {[llength $order] % 2 ? "INVx2" : "BUFx2"}]
    set cell [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_R] "scan_out_${chain}_driver"]
    [$cell findITerm A] connect $net
    set out_net [odb::dbNet_create $block "scan_out_${chain}_net"]
    [$cell findITerm Y] connect $out_net
    $out connect $out_net
    $cell setLocation {*}[[lindex $order end] getLocation]
    $cell setPlacementStatus PLACED
    puts "scan: chain $chain on $domain, [llength $order] registers, ends in $kind"
  }
  close $file
  global_connect
}

# Put one buffer beside each group of loads and return the buffers' inputs
proc scan_buffer_groups {loads cell tile limit name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set step [expr {round($tile * $dbu)}]
  set tiles {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    dict lappend tiles "[expr {$x / $step}] [expr {$y / $step}]" [list $load $x $y]
  }
  set inputs {}
  set index 0
  dict for {key members} $tiles {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $limit} {
      set group [lrange $members $first [expr {$first + $limit - 1}]]
      set buffer [odb::dbInst_create $block $master ${name}_$index]
      set net [odb::dbNet_create $block ${name}_net_$index]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach member $group {
        [lindex $member 0] connect $net
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr index
    }
  }
  return $inputs
}

# Rebuild the scan enable as a tree of three levels: a root buffer beside
# the port, one buffer for each 48 um tile and one for each group of up to
# 32 loads in a 12 um tile. Repair strings a net of this fanout out in
# chains across the block, so the tree is kept from repair. The buffers and
# inverter pairs that placement put on it are taken out first.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set net [scan_port_net scan_en]
  set buffers {}
  set loads {}
  set todo [list [list $net 0]]
  while {[llength $todo]} {
    lassign [lindex $todo end] current inverted
    set todo [lrange $todo 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master -> kind]} {
        lappend buffers $inst
        lappend todo [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      } elseif {$inverted} {
        puts "scan: [$inst getName] takes scan_en inverted, so its tree is left as it is"
        return
      } else {
        lappend loads $iterm
      }
    }
  }

  # Take the loads off the old buffers
  foreach load $loads {
    $load disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }

  # Build the tree from the leaves up
  set leaves [scan_buffer_groups $loads BUFx4_ASAP7_75t_R 12.0 32 scan_en_leaf]
  set branches [scan_buffer_groups $leaves BUFx8_ASAP7_75t_R 48.0 64 scan_en_branch]
  set roots [scan_buffer_groups $branches BUFx12_ASAP7_75t_R 10000.0 64 scan_en_root]
  set port [[$block findBTerm scan_en] getBBox]
  foreach root $roots {
    [$root getInst] setLocation [$port xMin] [$port yMax]
    $root connect $net
  }
  global_connect
  puts "scan: scan_en reaches [llength $loads] pins through [llength $roots] root,\
    [llength $branches] branch and [llength $leaves] leaf buffers, replacing [llength $buffers]"
}

