# Release 1.3 change list: ID revision 2 and the rail restored flag of POWER, in metal and vias
#
# One pin change a line. 'from' is the pin's net in release 1.2's final database ('-' for an open output),
# 'to' is its net after the change. 'driver' names the driver of 'to' in release 1.2 as instance/pin, so that
# the script stops on a database whose netlist differs, or 'new' for a net that the change creates.
# Every cell named here already stands in release 1.2; none is added, removed, moved or resized.
#
# Flag: restored <= power_restore ? 1 : (power_read ? 0 : restored), reset by rst_core_n's synchronizer
#   power_read_n = NAND2(global read decode, address 0x0008)
#   restored_next = AO22(state == UP_ISOLATE, restored & power_read_n)
# Read data
#   result_data[2] next = OAI21(power_read_n, restored_n, ~next of release 1.2), which adds power_read &
#   restored to a next value that is 0 for a POWER read
#   global data bit 1 = NAND2(~bit 1, ~address 0x0000) = bit 1 | address 0x0000, in place of the inverter
#   that formed it; result_data's next value ANDs it with the global read decode
#   global data bit 0: the address 0x0000 term is held off by the island's tie high
#
# instance                             pin     from                  to                        driver                      reason

# always-on island 4
spare_ao_4_NAND2x1_0                   A       spare_ao_4_tie_lo     net51759                  rebuffer51904/Y             global register read in its decode cycle
spare_ao_4_NAND2x1_0                   B       spare_ao_4_tie_lo     _05683_                   _12654_/Y                   address 0x0008
spare_ao_4_NAND2x1_0                   Y       -                     eco_power_read_n          new                         POWER read decoded, low
spare_ao_4_INVx1_0                     A       spare_ao_4_tie_lo     eco_restored_n            new                         flag, low
spare_ao_4_INVx1_0                     Y       -                     eco_restored              new                         flag
spare_ao_4_AO22x1_0                    A1      spare_ao_4_tie_lo     net62454                  rebuffer64572/Y             power state bit 2 low
spare_ao_4_AO22x1_0                    A2      spare_ao_4_tie_lo     _05539_                   _12534_/Y                   power state bit 1 high and bit 0 low
spare_ao_4_AO22x1_0                    B1      spare_ao_4_tie_lo     eco_restored              new                         flag held
spare_ao_4_AO22x1_0                    B2      spare_ao_4_tie_lo     eco_power_read_n          new                         unless a POWER read clears it
spare_ao_4_AO22x1_0                    Y       -                     eco_restored_next         new                         flag's next value
spare_ao_4_DFFASRHQNx1_0               D       spare_ao_4_tie_lo     eco_restored_next         new                         flag register
spare_ao_4_DFFASRHQNx1_0               RESETN  spare_ao_4_tie_lo     net51399                  rebuffer51544/Y             synchronized rst_core_n, as the power controller's state
spare_ao_4_DFFASRHQNx1_0               QN      -                     eco_restored_n            new                         flag, low
spare_ao_4_INVx1_1                     A       spare_ao_4_tie_lo     _07896_                   _14267_/Y                   result_data[2] next value of release 1.2
spare_ao_4_INVx1_1                     Y       -                     eco_result_data2_base_n   new                         the same, low
spare_ao_4_OAI21x1_0                   A1      spare_ao_4_tie_lo     eco_power_read_n          new                         POWER read decoded, low
spare_ao_4_OAI21x1_0                   A2      spare_ao_4_tie_lo     eco_restored_n            new                         flag, low
spare_ao_4_OAI21x1_0                   B       spare_ao_4_tie_lo     eco_result_data2_base_n   new                         result_data[2] next value of release 1.2, low
spare_ao_4_OAI21x1_0                   Y       -                     eco_result_data2          new                         result_data[2] next value with the flag
u_config.result_data[2]$_DFFE_PP_      D       _07896_               eco_result_data2          new                         read data bit 2 takes the flag on a POWER read
spare_ao_4_NAND2x1_1                   A       spare_ao_4_tie_lo     _07864_                   _14235_/Y                   global data bit 1, low
spare_ao_4_NAND2x1_1                   B       spare_ao_4_tie_lo     _05687_                   _12658_/Y                   address 0x0000, low
spare_ao_4_NAND2x1_1                   Y       -                     eco_global_data1          new                         global data bit 1 with ID bit 1
_14487_                                A1      _07865_               eco_global_data1          new                         result_data[1] takes ID bit 1
_14244_                                A       _05687_               spare_ao_4_tie_hi         spare_ao_4_TIEHIx1_0/H      address 0x0000 term of global data bit 0 held off
