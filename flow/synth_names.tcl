# ==============================================================================
# synth_names.tcl: keep the RTL's register names through synthesis
# ==============================================================================

# Arrays to flip-flops
#
# Map inferred memories here, a word per array element. Left to the coarse
# pass, opt_mem_widen packs u_park_queue.ahead into two 128-bit words, and
# the flop named ahead[1][0] then holds entry 8.
memory_collect
memory_map

# State machines in their RTL encoding
#
# fsm_recode makes one-hot codes of u_walker's intent_action and phase, and
# the new bits reuse the binary names.
setattr -set fsm_encoding {"none"} t:\$*dff* %co:+\[Q\] w:* %i

# Flops that opt_merge would fold
#
# internal_pick[0] in u_egress always equals internal_free_bits[0], and
# opt_merge keeps one flop for both. The RTL check then finds internal slot 0
# different, so both registers are kept whole.
setattr -set keep 1 remapper_egress*/w:internal_pick remapper_egress*/w:internal_free_bits %u %ci1 t:\$*dff* %i
