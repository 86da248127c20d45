# Connections of revision 1.2, one pin a line: instance, pin, net.
# Nets that the 1.1 layout lacks are made by the change (named rev12_*).
#
# Stream names on the 1.1 layout: cur_valid _00846_, cur_first _00843_,
# ref_valid _00841_, ref_first _00842_ (after the scan wrapper's muxes), the
# waiting state net18649 (no reset, no field), and the waiting-state ready
# terms _00857_ (cur) and _00883_ (ref).

# cur_head_q in cluster 054
spare_054_inv_a    A        net18649
spare_054_inv_a    Y        rev12_wait_n
spare_054_nand_a   A        _00846_
spare_054_nand_a   B        _00843_
spare_054_nand_a   Y        rev12_cur_first_n
spare_054_nor_a    A        rev12_cur_first_n
spare_054_nor_a    B        rev12_wait_n
spare_054_nor_a    Y        rev12_cur_head_d
spare_054_flop     D        rev12_cur_head_d
spare_054_flop     Q        rev12_cur_head
spare_054_flop     CLK      clknet_leaf_381_clk
spare_054_flop     RESET_B  net6869
spare_054_flop     SCE      net10729

# cur_skip_q in cluster 055
spare_055_nor_a    A        _00843_
spare_055_nor_a    B        _00857_
spare_055_nor_a    Y        rev12_cur_skip_a
spare_055_nand_a   A        rev12_cur_skip_a
spare_055_nand_a   B        _00846_
spare_055_nand_a   Y        rev12_cur_skip_b
spare_055_nor_b    A        rev12_cur_skip_b
spare_055_nor_b    B        rev12_wait_n
spare_055_nor_b    Y        rev12_cur_skip_d
spare_055_flop     D        rev12_cur_skip_d
spare_055_flop     Q        rev12_cur_skip
spare_055_flop     CLK      clknet_leaf_390_clk
spare_055_flop     RESET_B  net5444
spare_055_flop     SCE      net9945

# ref_head_q in cluster 072
spare_072_nand_a   A        _00841_
spare_072_nand_a   B        _00842_
spare_072_nand_a   Y        rev12_ref_first_n
spare_072_nor_a    A        rev12_ref_first_n
spare_072_nor_a    B        rev12_wait_n
spare_072_nor_a    Y        rev12_ref_head_d
spare_072_flop     D        rev12_ref_head_d
spare_072_flop     Q        rev12_ref_head
spare_072_flop     CLK      clknet_leaf_370_clk
spare_072_flop     RESET_B  net6869
spare_072_flop     SCE      net10693

# ref_skip_q in cluster 073
spare_073_nor_a    A        _00842_
spare_073_nor_a    B        _00883_
spare_073_nor_a    Y        rev12_ref_skip_a
spare_073_nand_a   A        rev12_ref_skip_a
spare_073_nand_a   B        _00841_
spare_073_nand_a   Y        rev12_ref_skip_b
spare_073_nor_b    A        rev12_ref_skip_b
spare_073_nor_b    B        rev12_wait_n
spare_073_nor_b    Y        rev12_ref_skip_d
spare_073_flop     D        rev12_ref_skip_d
spare_073_flop     Q        rev12_ref_skip
spare_073_flop     CLK      clknet_leaf_385_clk
spare_073_flop     RESET_B  net5373
spare_073_flop     SCE      net9751

# 1.1 decode of the waiting state: field start, cur_ready and ref_ready now
# read the flags. The inverter of ref_first gives the complement of
# cur_skip_q beside the gate that takes it.
_31167_            A        rev12_cur_head
_31167_            B        rev12_ref_head
_31168_            B        net17087
rebuffer17087      A        rev12_cur_skip
_31195_            A1       rev12_cur_head
_31195_            A2       rev12_ref_head
_31195_            B1       rev12_ref_skip
remap18695         A        rev12_ref_head
remap18706         B        rev12_cur_head

# IDCODE version 3: bit 28 from the high cell of its pair
_59838_            A2       _31116_
