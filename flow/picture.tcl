source flow/load.tcl
read_def $::env(PICTURE_DEF)

# The top supply layers would hide the cells, so only the macros, cells, rails and pins are drawn.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopVia1 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopVia2 false} \
    -display_option {Layers/TopMetal2 false} \
    $::env(PICTURE_PNG)
