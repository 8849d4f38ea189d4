# Spare flops that hold a register of the patched RTL, and the name that synthesis of that RTL gives it.
# The equivalence checker pairs registers by name before it searches, so its copy of the changed netlist
# takes these names. The proof does not rest on them: a wrong pairing fails or ends without an answer.
#
# spare flop                    register
spare_ao_4_DFFASRHQNx1_0        u_config.restored$_DFFE_PP0P_
