# Framing of map units on release 1.4's routed block (release 1.5), mapped by hand onto release 1.4's netlist,
# because the derivation of make eco-change moves single pins and this change needs spare cells. The equivalence
# proof of the changed netlist against rtl/ is what proves the mapping.

# end of a unit: the last flag or beat 129; bits 7 and 0 of the next count go into a register of their own,
# which holds their NAND, so that its QN is beat 129
use last_inv inv near u_reorder.port_last$_DFF_P_
use final_nand nand2 near u_reorder.beat_index[7]$_DFFE_PP_
use final_flop flop near u_reorder.beat_index[7]$_DFFE_PP_
use end_nor nor2 near _50570_
drive eco_port_last from last_inv Y
connect last_inv A _11567_
drive eco_beat_final_next_n from final_nand Y
connect final_nand A _27482_
connect final_nand B _27463_
connect final_flop CLK clknet_leaf_129__14358_
connect final_flop D eco_beat_final_next_n
drive eco_beat_final from final_flop QN
drive eco_port_end_n from end_nor Y taking _46203_/A _50570_/A _51265_/B3
connect end_nor A eco_port_last
connect end_nor B eco_beat_final

# unit_continues on the unit_open gate: the port register's end, or the open flag while the port register is empty
move _51265_/A2 to _11469_
move _51265_/B2 to _16354_
use continues_inv inv near _51265_
drive eco_unit_continues_n from continues_inv Y taking _51172_/A1
connect continues_inv A _32663_

# beat count and error flag cleared by the power-on reset alone
move _46201_/B to _31961_
move _46203_/B to net11974

# registers of the first beat's tag, clocked from the port register's leaf
use tag3_flop flop near u_reorder.port_slot[2]$_DFF_P_
use tag4_flop flop near u_reorder.port_slot[2]$_DFF_P_
use other_flop flop near u_reorder.port_slot[0]$_DFF_P_
connect tag3_flop CLK clknet_leaf_143__14358_
connect tag4_flop CLK clknet_leaf_143__14358_
connect other_flop CLK clknet_leaf_143__14358_
drive eco_unit_tag3_n from tag3_flop QN
drive eco_unit_tag4_n from tag4_flop QN
drive eco_port_other_n from other_flop QN
use tag3_inv inv near u_reorder.port_slot[2]$_DFF_P_
use tag4_inv inv near u_reorder.port_slot[2]$_DFF_P_
drive eco_unit_tag3 from tag3_inv Y
drive eco_unit_tag4 from tag4_inv Y
connect tag3_inv A eco_unit_tag3_n
connect tag4_inv A eco_unit_tag4_n

# slot and tag held while the unit continues
use slot0_mux ao22 near u_reorder.port_slot[0]$_DFF_P_
use slot1_mux ao22 near u_reorder.port_slot[1]$_DFF_P_
use slot2_mux ao22 near u_reorder.port_slot[2]$_DFF_P_
use tag3_mux ao22 near u_reorder.port_slot[2]$_DFF_P_
use tag4_mux ao22 near u_reorder.port_slot[2]$_DFF_P_
drive eco_port_slot0_next from slot0_mux Y taking u_reorder.port_slot[0]$_DFF_P_/D
drive eco_port_slot1_next from slot1_mux Y taking u_reorder.port_slot[1]$_DFF_P_/D
drive eco_port_slot2_next from slot2_mux Y taking u_reorder.port_slot[2]$_DFF_P_/D
drive eco_unit_tag3_next from tag3_mux Y
drive eco_unit_tag4_next from tag4_mux Y
connect tag3_flop D eco_unit_tag3_next
connect tag4_flop D eco_unit_tag4_next
connect slot0_mux A1 _32663_
connect slot0_mux A2 _25744_
connect slot0_mux B1 eco_unit_continues_n
connect slot0_mux B2 net10654
connect slot1_mux A1 _32663_
connect slot1_mux A2 _25748_
connect slot1_mux B1 eco_unit_continues_n
connect slot1_mux B2 net10672
connect slot2_mux A1 _32663_
connect slot2_mux A2 _25752_
connect slot2_mux B1 eco_unit_continues_n
connect slot2_mux B2 net10999
connect tag3_mux A1 _32663_
connect tag3_mux A2 eco_unit_tag3
connect tag3_mux B1 eco_unit_continues_n
connect tag3_mux B2 net11049
connect tag4_mux A1 _32663_
connect tag4_mux A2 eco_unit_tag4
connect tag4_mux B1 eco_unit_continues_n
connect tag4_mux B2 net11090

# each tag bit against the held one: the AOI22 of (not tag, held) and (tag, not held) is their XNOR
use tag0_inv inv near u_reorder.port_slot[0]$_DFF_P_
use tag1_inv inv near u_reorder.port_slot[1]$_DFF_P_
use tag2_inv inv near u_reorder.port_slot[2]$_DFF_P_
use tag3_in_inv inv near u_reorder.port_slot[2]$_DFF_P_
use tag4_in_inv inv near u_reorder.port_slot[2]$_DFF_P_
use tag0_same aoi22 near u_reorder.port_slot[0]$_DFF_P_
use tag1_same aoi22 near u_reorder.port_slot[1]$_DFF_P_
use tag2_same aoi22 near u_reorder.port_slot[2]$_DFF_P_
use tag3_same aoi22 near u_reorder.port_slot[2]$_DFF_P_
use tag4_same aoi22 near u_reorder.port_slot[2]$_DFF_P_
drive eco_rret_tag0_n from tag0_inv Y
drive eco_rret_tag1_n from tag1_inv Y
drive eco_rret_tag2_n from tag2_inv Y
drive eco_rret_tag3_n from tag3_in_inv Y
drive eco_rret_tag4_n from tag4_in_inv Y
drive eco_tag0_same from tag0_same Y
drive eco_tag1_same from tag1_same Y
drive eco_tag2_same from tag2_same Y
drive eco_tag3_same from tag3_same Y
drive eco_tag4_same from tag4_same Y
connect tag0_inv A net7697
connect tag1_inv A net7698
connect tag2_inv A net7699
connect tag3_in_inv A net7700
connect tag4_in_inv A net7701
connect tag0_same A1 eco_rret_tag0_n
connect tag0_same A2 _25744_
connect tag0_same B1 net7697
connect tag0_same B2 _07652_
connect tag1_same A1 eco_rret_tag1_n
connect tag1_same A2 _25748_
connect tag1_same B1 net7698
connect tag1_same B2 _07653_
connect tag2_same A1 eco_rret_tag2_n
connect tag2_same A2 _25752_
connect tag2_same B1 net7699
connect tag2_same B2 _07654_
connect tag3_same A1 eco_rret_tag3_n
connect tag3_same A2 eco_unit_tag3
connect tag3_same B1 net7700
connect tag3_same B2 eco_unit_tag3_n
connect tag4_same A1 eco_rret_tag4_n
connect tag4_same A2 eco_unit_tag4
connect tag4_same B1 net7701
connect tag4_same B2 eco_unit_tag4_n

# another tag on a continuing beat; bit 4 reaches the last gate directly, so it is delayed on its own branch for
# hold
use differs01_nand nand2 near u_reorder.port_slot[0]$_DFF_P_
use differs23_nand nand2 near u_reorder.port_slot[1]$_DFF_P_
use same03_nor nor2 near u_reorder.port_slot[1]$_DFF_P_
use other_aoi aoi22 near u_reorder.port_slot[0]$_DFF_P_
use tag4_delay buf near u_reorder.port_slot[0]$_DFF_P_
drive eco_tag01_differs from differs01_nand Y
drive eco_tag23_differs from differs23_nand Y
drive eco_tag03_same from same03_nor Y
drive eco_port_other_next from other_aoi Y
drive eco_tag4_same_delayed from tag4_delay Y
connect tag4_delay A eco_tag4_same
connect differs01_nand A eco_tag0_same
connect differs01_nand B eco_tag1_same
connect differs23_nand A eco_tag2_same
connect differs23_nand B eco_tag3_same
connect same03_nor A eco_tag01_differs
connect same03_nor B eco_tag23_differs
connect other_aoi A1 eco_tag4_same_delayed
connect other_aoi A2 eco_tag03_same
connect other_aoi B1 eco_unit_continues_n
connect other_aoi B2 eco_unit_continues_n
connect other_flop D eco_port_other_next

# fault of the beat in the port register: another tag, or the last flag and beat 129 apart
use end_nand nand2 near _50570_
use end_xnor oai22 near _50570_
use fault_nand nand2 near _50570_
drive eco_end_both_n from end_nand Y
drive eco_end_match from end_xnor Y
drive eco_port_fault from fault_nand Y
connect end_nand A eco_port_last
connect end_nand B eco_beat_final
connect end_xnor A1 eco_port_last
connect end_xnor A2 eco_beat_final
connect end_xnor B1 eco_end_both_n
connect end_xnor B2 eco_end_both_n
connect fault_nand A eco_port_other_n
connect fault_nand B eco_end_match

# a beat with another tag writes nothing
use take_nand nand2 near _35098_
use take_inv inv near remap10368
drive eco_take_write_n from take_nand Y taking _35098_/B _35104_/B remap10385/C
drive eco_take_write from take_inv Y taking remap10368/B
connect take_nand A _16350_
connect take_nand B eco_port_other_n
connect take_inv A eco_take_write_n

# a fault counts as a read error of the unit
use error_inv inv near _50987_
use error_nor nor2 near _50987_
drive eco_port_error from error_inv Y
drive eco_port_error_any_n from error_nor Y taking _50987_/B
connect error_inv A _11659_
connect error_nor A eco_port_error
connect error_nor B eco_port_fault

# protocol fault: a foreign end or a fault of any class
use protocol_ao ao22 near _51321_
drive eco_protocol_next from protocol_ao Y taking _51321_/A
connect protocol_ao A1 _31959_
connect protocol_ao A2 _11590_
connect protocol_ao B1 _16354_
connect protocol_ao B2 eco_port_fault
move _51321_/B to net5915
