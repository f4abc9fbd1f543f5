# Abstract of the final rxba block
source flow/setup.tcl

read_db $flow_dir/final.odb

# Cover every routing layer that the block uses, so the level above routes over it only on the layers left free
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/rxba.lef
step "abstract $::env(VIEWS_DIR)/rxba.lef"
