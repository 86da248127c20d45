# Spare cells taken into the logic by revision 1.2, one instance a line
spare_054_inv_a
spare_054_nand_a
spare_054_nor_a
spare_054_flop
spare_055_nor_a
spare_055_nand_a
spare_055_nor_b
spare_055_flop
spare_072_nand_a
spare_072_nor_a
spare_072_flop
spare_073_nor_a
spare_073_nand_a
spare_073_nor_b
spare_073_flop
