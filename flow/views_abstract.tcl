read_db $::env(DATABASE)

# Every layer that the block uses is blocked over the whole outline, so the
# chip routes over it on TopMetal2 alone and joins the TopMetal1 supply pins.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
