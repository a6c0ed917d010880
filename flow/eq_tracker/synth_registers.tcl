# Register arrays are mapped to flops before the memory passes, because
# opt_mem_widen merges the words of some of them (u_engine.s2_product,
# u_engine.outstanding) and their flops then carry the names of other words.
# Tables without a write port stay memories until synthesis maps them.
memory_collect
memory_map r:WR_PORTS>0
