# A tie cell beside some cells (o21ai_0, and3_1) breaks the npc.2 rule, so tie cells get a site of
# room on each side before every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
