read_db $::env(STAGE_IN)

# Every layer that the block uses is blocked whole, so the top routes over
# it only above TopMetal1 and reaches the pins at the edges.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
