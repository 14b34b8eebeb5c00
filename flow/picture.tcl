# cal_tracker layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -resolution 0.2 $::env(PICTURE_FILE)
