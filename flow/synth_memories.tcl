# ----------------------------------------------------------------------------
# synth_memories.tcl : register arrays to flops before synthesis
# ----------------------------------------------------------------------------

# The payload buffer's two-entry arrays (write_client, write_row,
# write_slot) would otherwise have their ports shared and be widened into
# one word, which renames half of their registers.
memory_collect
memory_map
