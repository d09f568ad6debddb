# spare cells taken by release 1.4, one instance name a line
spare_c50_nand2_0
spare_c50_nand2_1
spare_c50_nor2_0
spare_c50_nand3_0
spare_c50_inv_0
spare_c50_nor2_1
spare_c50_o21ai_0
spare_c45_nor2_0
spare_c45_nor2_1
spare_c45_dff_0
spare_c50_a21oi_0
spare_c50_inv_1
