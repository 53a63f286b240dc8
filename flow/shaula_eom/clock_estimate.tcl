# Clock tree stand-in

# Stand in for the early SRAM taps until the cclk tree is built
# The tree will clock each SRAM 0.8 ns ahead of the registers around it, which pays for the read path.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set_clock_latency -0.8 [get_pins [$inst getName]/A_CLK]
  }
}
