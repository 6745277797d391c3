set level $::env(LEVEL)
set stage $::env(STAGE)
read_db build/$level/$stage.odb

# cells and macros only; at this size the supply grid hides the placement
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "runs/${level}_$stage.png"}]
save_image -width 700 {*}$options $image
if {[info exists ::env(DETAIL)]} {
    save_image -area $::env(DETAIL) -width 500 {*}$options runs/${level}_${stage}_detail.png
}
