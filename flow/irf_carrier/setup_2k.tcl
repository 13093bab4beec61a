# short-range derivative
# Four 1024x64 macros in the product's arrangement. The band's 48 rows size
# the routed partition at 52% with its spares.
set sram_cell RM_IHPSG13_1P_1024x64_c2_bm_bist
set band_rows 48

# The band is a row taller than the grade's, where the reach rule asks 20
# groups, 2.1% of the cells. Eighteen keep the spares under the 2% limit and
# leave the band's corners about 100 um from a group.
set spare_region_groups 18
