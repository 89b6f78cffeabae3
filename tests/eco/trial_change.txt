# Throwaway trial of the metal-only change stage. The release does not carry
# this change: a spare NAND2 of island c2r1 takes two register outputs of the
# active table and drives the data input of the island's spare flip-flop.
connect spare_c2r1_nand2_0/A net _07859_
connect spare_c2r1_nand2_0/B net _00117_
connect spare_c2r1_nand2_0/Y new eco_net_1
connect spare_c2r1_sdfh_0/D new eco_net_1
