source flow/open.tcl

# rows keep a halo from the macros; the tap cell also ends every row piece
lassign $macros_halo halo_x halo_y
tapcell -distance $taps_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

set taps [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] TAPCELL*]]
puts "taps: $taps"
source flow/save.tcl
