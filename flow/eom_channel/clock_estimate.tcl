# Clock tree stand-in

# Stand in for the clock trees until they are built
# The front-end budgets count from the rxclk pin, so the registers get the planned 2.2 ns of the rxclk
# tree and the ports none. Every SRAM clock pin is tapped 0.8 ns ahead of the registers around it.
# The cclk budgets count from the mean arrival at the registers, which therefore stay at zero.
set tree_latency {rxclk 2.2 cclk 0.0}
set sram_offset 0.8
foreach {clock latency} $tree_latency {
    if {![llength [get_clocks -quiet $clock]]} continue
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} { lappend srams $pin } else { lappend registers $pin }
    }
    if {$latency != 0} { set_clock_latency $latency $registers }
    set_clock_latency [expr {$latency - $sram_offset}] $srams
}
