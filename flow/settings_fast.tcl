# FLOORPLAN

# The fast grade keeps the outline and pins of release 1.2: its core of 177.282 x 88.560 um, and every pin where
# that release's routed layout has it.
set core_sites 3283
set core_rows 328
set pin_file flow/pins_release_1_2.csv

# EXTRACTION

# Every routed stage is repaired and timed on the extraction that agrees with sign-off.
set signoff_extraction 1
