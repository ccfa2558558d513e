# ------------------------------------------------------------------------------
# picture_marked.tcl    Layout picture with listed cells highlighted
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# The picture covers the die exactly, so a cell's place maps to pixels, and
# the marks are drawn on it afterwards as ImageMagick rectangles.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set resolution $::env(PICTURE_RESOLUTION)
set margin $::env(PICTURE_MARK_MARGIN)

set names [open $::env(PICTURE_MARK)]
set marks [open $::env(PICTURE_MARK_DRAW) w]
set marked 0
foreach name [split [string trim [read $names]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture_marked: no cell $name"
    }
    set box [$inst getBBox]
    set x0 [expr {round(([$box xMin] / double($dbu) - $margin) / $resolution)}]
    set x1 [expr {round(([$box xMax] / double($dbu) + $margin) / $resolution)}]
    set y0 [expr {round(($height - [$box yMax] / double($dbu) - $margin) / $resolution)}]
    set y1 [expr {round(($height - [$box yMin] / double($dbu) + $margin) / $resolution)}]
    puts $marks "rectangle $x0,$y0 $x1,$y1"
    incr marked
}
close $names
close $marks
puts "picture_marked: $marked cells marked"

save_image -area [list 0 0 $width $height] -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
