# Before detailed placement of the top

# Global placement and the first design repair leave cells over the partitions, where no row exists, and
# beside the partition rows in the spine and the side margins. Move them into the channels where their
# connections turn (flow/sgm_top/channel_snap.tcl) before the detailed placer legalizes them; from a partition
# the detailed placer would give up on the farthest ones (DPL-0036).
source flow/sgm_top/channel_snap.tcl
report_channel_detours "after global placement and repair"
snap_to_channels "before detailed placement"
report_channel_detours "after the moves"
