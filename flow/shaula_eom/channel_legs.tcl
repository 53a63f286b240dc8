# Channel sclk legs against threshold hold

# Worst hold slack at a group of ports
proc worst_hold_at {ports} {
    set worst ""
    foreach path [find_timing_paths -to $ports -path_delay min -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Pad each channel's sclk leg until its threshold outputs meet shift hold
# Padding the threshold outputs themselves would cost their functional setup, which has about
# 0.8 ns to spare, while the leg carries sclk alone. The channel's rxclk tree then launches a little
# later in shift mode, within the 0.8 ns that the trees may differ.
proc pad_channel_legs {margin} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "eom_channel"} continue
        set name [$inst getName]
        set index [string index $name end]
        for {set cell 0} {$cell < 4} {incr cell} {
            set worst [worst_hold_at [get_ports rx${index}_threshold*]]
            log_step [format "%s threshold outputs: shift hold %.3f ns" $name $worst]
            if {$worst >= $margin} break
            insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $name/sclk] \
                -buffer_name sclk_leg_delay -net_name sclk_leg_delay
        }
    }
}
