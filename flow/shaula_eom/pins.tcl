# Pins of the top

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/block_views.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
proc span {inst} {
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

# Put each front-end port right above the channel pin that it feeds
set placed 0
for {set index 0} {$index < 4} {incr index} {
  set channel [$block findInst u_channel$index]
  foreach iterm [$channel getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      continue
    }
    set name [[lindex $bterms 0] getName]
    if {![string match "rx*" $name]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer Metal4 -location [list $x $die_top] -force_to_die_boundary
    incr placed
  }
}
log_step "pins: $placed front-end pins placed above their channel pins"

# Keep every other front-end port above its channel
for {set index 0} {$index < 4} {incr index} {
  lassign [span u_channel$index] left right
  set ports [get_ports [list rxclk$index rx${index}_*]]
  set_io_pin_constraint -pin_names $ports -region top:$left-$right
}

# Put the clocks, resets, test controls and APB at the south centre
place_pin -pin_name cclk -layer Metal4 -location [list $centre 0] -force_to_die_boundary
set names {rst_n pclk presetn sclk test_mode scan_en psel penable pwrite paddr* pwdata* prdata* pready pslverr}
set_io_pin_constraint -pin_names [get_ports $names] \
  -region bottom:[expr {$centre - 240}]-[expr {$centre - 5}]

# Put the result stream between the SRAMs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_stage_ram* [$inst getName]]} {
    lassign [span [$inst getName]] stage_left stage_right
  }
  if {[[$inst getMaster] isBlock] && [string match *u_qtable_ram* [$inst getName]]} {
    lassign [span [$inst getName]] qtable_left qtable_right
  }
}
set_io_pin_constraint -pin_names [get_ports res_*] -region bottom:[expr {$stage_right + 5}]-[expr {$qtable_left - 5}]

# Put each channel's scan ports and capture enable below it, and the top's own next to the test controls
set own_scan {}
set channel_scan {0 {} 1 {} 2 {} 3 {}}
foreach port [get_ports {scan_in* scan_out* scan_cap_en*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set owner ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      regexp {^u_channel(\d)$} [[$iterm getInst] getName] -> owner
    }
  }
  if {$owner eq ""} {
    lappend own_scan $port
  } else {
    dict lappend channel_scan $owner $port
  }
}
dict for {index ports} $channel_scan {
  lassign [span u_channel$index] left right
  set_io_pin_constraint -pin_names $ports -region bottom:[expr {$left + 20}]-[expr {$right - 20}]
}
set_io_pin_constraint -pin_names $own_scan -region bottom:[expr {$centre - 300}]-[expr {$centre - 245}]

# Keep pins off the grid's via stacks on the bottom rail, under every TopMetal1 strap
source $::env(FLOW_DIR)/$::env(DESIGN)/straps.tcl
set strap_gaps {}
for {set x $top1_offset} {$x < [expr {[$die xMax] / double($dbu)}]} {set x [expr {$x + $top1_pitch / 2.0}]} {
  lappend strap_gaps -exclude bottom:[expr {max(0.0, $x - $top1_width)}]-[expr {$x + $top1_width}]
}

# Keep pins off the SRAMs' edge
place_pins -hor_layers Metal3 -ver_layers Metal4 -exclude left:* -exclude right:* \
  -exclude bottom:[expr {$stage_left - 2}]-[expr {$stage_right + 2}] \
  -exclude bottom:[expr {$qtable_left - 2}]-[expr {$qtable_right + 2}] {*}$strap_gaps

# Save the pins
write_db $::env(OUTPUT_DB)
