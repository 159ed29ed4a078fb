# Layout picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(IMAGE_DEF)

# Draw the whole die
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} { set width $::env(IMAGE_WIDTH) }
file delete $::env(IMAGE_PNG)
save_image -width $width $::env(IMAGE_PNG)
if {![file exists $::env(IMAGE_PNG)]} {
    puts "Image: no picture written"
    exit 1
}
puts "Image: wrote $::env(IMAGE_PNG)"
