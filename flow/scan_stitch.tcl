source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]

# flops and scan ports where global placement left them; placement may have sized a flop up
set flop_file $::env(RESULTS_DIR)/scan_flops.txt
set flops [open $flop_file w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  # the reset synchronizer's first stage is the one that no flop feeds
  set first_stage [string match {u_reset.*} [core_name $inst]]
  set data [[$inst findITerm D] getNet]
  if {$first_stage && $data ne "NULL"} {
    foreach driver [$data getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] findMTerm SCD] ne "NULL"} {
        set first_stage 0
      }
    }
  }
  puts $flops "[$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $first_stage"
}
close $flops

set pin_file $::env(RESULTS_DIR)/scan_pins.txt
set pins [open $pin_file w]
foreach bterm [$block getBTerms] {
  if {[string match {scan_[io]*} [$bterm getName]]} {
    set box [$bterm getBBox]
    puts $pins "[$bterm getName] [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]"
  }
}
close $pins

set chain_file $::env(RESULTS_DIR)/scan_chains.tcl
exec python3 [file join [file dirname [info script]] scan_chains.py] --flops $flop_file --pins $pin_file \
  --chains $::env(SCAN_CHAINS) --prefix $::env(INSTANCE_PREFIX) --output $chain_file
source $chain_file

# removes the cells that drove a scan output low, once nothing reads them
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set output [lindex [$net getITerms] 0]
  if {![$output isOutputSignal]} {
    return
  }
  set driver [$output getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

# scan_in -> SCD, Q -> next SCD, last Q -> scan_out
foreach {input output names} $scan_chains {
  set previous [[$block findBTerm $input] getNet]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set port [$block findBTerm $output]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  remove_unread $tied
  puts "scan chain $input -> $output: [llength $names] flops"
}

if {[info exists ::env(POST_SCAN_STITCH_TCL)]} {
  source $::env(POST_SCAN_STITCH_TCL)
}

write_db $::env(OUTPUT_DB)
write_verilog $::env(OUTPUT_NETLIST)
