# ----------------------------------------------------------------------------
# layout_picture.tcl  Picture of the routed layout for the documents
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow config.tcl]

set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/$queue_master.lef
read_lef $lef_dir/$small_master.lef
read_def $::env(LAYOUT_DEF)

# The power straps and the fill and tap cells would cover the logic and the
# signal wires, so they are left out of the picture.
save_image -width $picture_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Instances/Physical/Welltap false} \
    $::env(PICTURE)
