# Channel views

# Read the placed channel's abstract and the Liberty of this session's corner
set channel_views [expr {[info exists ::env(CHANNEL_VIEWS)] ? $::env(CHANNEL_VIEWS) : "build/eom_channel/views"}]
read_lef $channel_views/eom_channel.lef
read_liberty $channel_views/eom_channel_$corner.lib
