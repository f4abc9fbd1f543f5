# Layout picture of one stage
set stage $::env(PICTURE_STAGE)
read_db $::env(FLOW_DIR)/$stage.odb

# Hide the supply rails and straps so that cells and macros show
set hidden {}
foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1000 {*}$hidden $::env(FLOW_DIR)/$stage.png
