# FLOORPLAN

# The compact derivative keeps the standard die's height of 92.880 um and gives up the 2:1 ratio for area. A core
# of 2,603 sites by 328 rows makes a die of 144.882 x 92.880 um (13,457 um2). Its SRAMs stand in back-to-back
# pairs, whose pin faces meet the lanes.
set core_sites 2603
set core_rows 328
set sram_arrangement pairs

# Pins take the places of release 1.2's list. Those of the east half of its 181.602 um die move with the east edge,
# so the pixel and score pins keep their heights and the register port its place over the east strip.
set pin_file flow/pins_release_1_2.csv
set pin_reference_width 181.602

# FINISHING

# The same nine points of growth over the floorplan's 66.9% as the standard outline allows over its 53%
set routed_utilization_max 0.76

# EXTRACTION

set signoff_extraction 1
