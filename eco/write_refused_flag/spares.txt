# Spare cells that the fix uses, with the register of the patched RTL that a used flop holds
spare_reg_file_3_sdfh u_reg_file.status[5]$_DFF_P_
spare_reg_file_3_inv_0
spare_reg_file_3_inv_1
spare_reg_file_3_nand2_0
spare_reg_file_3_nor2_0
spare_reg_file_3_nor2_1
spare_reg_file_3_aoi22
spare_reg_file_1_nand2_0
spare_reg_file_1_nor2_0
spare_reg_file_1_nor2_1
spare_reg_file_1_inv_0
