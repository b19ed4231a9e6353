# Port buffers the repair step leaves out

# The repair step buffers no output that a tie cell drives, and no input
# that reaches only a reset synchronizer, so those ports would see a tie
# cell's slew or a bare register pin. Each gets a buffer beside its pin.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0

proc llc_port_point {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set name [$bterm getName]
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  set tied 0
  if {[llength $drivers] == 1} {
    set driver_master [[[lindex $drivers 0] getInst] getMaster]
    set tied [string match TIE* [$driver_master getName]]
  }
  set buffered 0
  foreach load $loads {
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  set bare_input [expr {[$bterm getIoType] eq "INPUT" && [llength $loads] > 0 && !$buffered}]
  if {[$bterm getIoType] eq "OUTPUT" && $tied} {
    # Move the port to a new net behind a buffer on the tie's net
    set buffer [odb::dbInst_create $block $master port_buffer_$added]
    set port_net [odb::dbNet_create $block port_buffer_net_$added]
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
  } elseif {$bare_input && $name ni {clk reg_clk scan_en}} {
    # Move the loads to a new net behind a buffer on the port's net
    set buffer [odb::dbInst_create $block $master port_buffer_$added]
    set load_net [odb::dbNet_create $block port_buffer_net_$added]
    foreach load $loads {
      $load disconnect
      $load connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
  } else {
    continue
  }
  $buffer setLocation {*}[llc_port_point $bterm]
  $buffer setPlacementStatus PLACED
  puts "port_buffers: $name buffered by port_buffer_$added"
  incr added
}
global_connect
puts "port_buffers: $added port buffers added"
