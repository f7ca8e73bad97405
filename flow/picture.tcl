# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DPD_DEF)

# Scale the die to about 1,000 pixels across, or to DPD_PIXELS
set pixels [expr {[info exists ::env(DPD_PIXELS)] ? $::env(DPD_PIXELS) : 1000}]
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / double($pixels)}] $::env(DPD_PICTURE)
