# RING_UNDEFINED on the spare cells of clusters c45 and c50, on release 1.3's final database.
#
#   set     = header & (opcode 0, 5, 6 or 7) | command & (code >= 9)
#   sticky' = ~clear_performed & (sticky | set)
#   ring_out[6]' = ring_out_next[6] | status_high_next & sticky
#
# The sticky form holds because a performed CLEAR_ERRORS is a defined command, so it never meets set.

# existing nets that the change taps: name, driver instance, driver cell, function
TAPS = {
    "header": ("_08744_", "_41294_", "sg13g2_nor3_1", "header"),
    "header_b6_n": ("_30643_", "_64408_", "sg13g2_nand2_1", "~(header & ring_out[6])"),
    "command": ("_30644_", "_64409_", "sg13g2_nor3_1", "header & opcode 4"),
    "opcode1_n": ("_08750_", "_41300_", "sg13g2_inv_1", "~(header & opcode 1)"),
    "opcode23_n": ("_34293_", "_69650_", "sg13g2_nand3_1", "~(header & opcode 2 or 3)"),
    "code_b3": ("net4525", "u_ring.ring_out\\[3\\]$_DFF_PN0_", "sg13g2_sdfrbpq_1", "ring_out[3]"),
    "code_not_8": ("_30635_", "_64400_", "sg13g2_nand3_1", "~(ring_out[3:0] == 8)"),
    "clear_performed": ("_34755_", "_70343_", "sg13g2_nor2_1", "clear_errors & ~refused"),
    "status_high_next": ("_08748_", "_41298_", "sg13g2_nor3_1", "header & opcode 1"),
    "ring_out_next6": ("_00692_", "_41303_", "sg13g2_a21oi_1", "release 1.3's D of ring_out[6]"),
    "ring_reset": ("ring_rst_n", "_64379_", "sg13g2_inv_1", "ring domain reset"),
    "scan_enable": ("net16896", "place16897", "sg13g2_buf_1", "scan_en"),
    "chain_before": ("ring_tone_bridge.payload\\[7\\]", "ring_tone_bridge.payload\\[7\\]$_DFFE_PP_", "sg13g2_sdfrbpq_1",
                     "clk_ring chain position 52"),
}

# new nets
NETS = {
    "header_b6_low": "u_ring.undefined_header_b6_n",
    "opcode123": "u_ring.undefined_opcode123",
    "opcode567": "u_ring.undefined_opcode567",
    "command_high_n": "u_ring.undefined_command_n",
    "command_high": "u_ring.undefined_command",
    "header_rest_n": "u_ring.undefined_rest_n",
    "set": "u_ring.undefined_header",
    "hold_n": "u_ring.undefined_hold_n",
    "next": "u_ring.undefined_next",
    "sticky": "u_ring.undefined_sticky",
    "ring_out6_n": "u_ring.ring_out6_next_n",
    "ring_out6": "u_ring.ring_out6_next",
}

# spare cell, its cell type, and pin -> tap or new net. Pins not listed keep their tie.
SPARES = [
    # opcode 0: header & ~b6, and neither opcode 1 nor opcodes 2 and 3
    ("spare_c50_nand2_0", "sg13g2_nand2_2", {"A": "header", "B": "header_b6_n", "Y": "header_b6_low"}),
    ("spare_c50_nand2_1", "sg13g2_nand2_2", {"A": "opcode1_n", "B": "opcode23_n", "Y": "opcode123"}),
    # opcodes 5, 6 and 7: header & b6 but not opcode 4
    ("spare_c50_nor2_0", "sg13g2_nor2_2", {"A": "header_b6_n", "B": "command", "Y": "opcode567"}),
    # command 0x9 to 0xF
    ("spare_c50_nand3_0", "sg13g2_nand3_1", {"A": "command", "B": "code_b3", "C": "code_not_8", "Y": "command_high_n"}),
    ("spare_c50_inv_0", "sg13g2_inv_2", {"A": "command_high_n", "Y": "command_high"}),
    ("spare_c50_nor2_1", "sg13g2_nor2_2", {"A": "opcode567", "B": "command_high", "Y": "header_rest_n"}),
    # set = ~(header_b6_low | opcode123) | opcode567 | command_high
    ("spare_c50_o21ai_0", "sg13g2_o21ai_1", {"A1": "header_b6_low", "A2": "opcode123", "B1": "header_rest_n",
                                             "Y": "set"}),
    # sticky register
    ("spare_c45_nor2_0", "sg13g2_nor2_2", {"A": "sticky", "B": "set", "Y": "hold_n"}),
    ("spare_c45_nor2_1", "sg13g2_nor2_2", {"A": "clear_performed", "B": "hold_n", "Y": "next"}),
    ("spare_c45_dff_0", "sg13g2_sdfrbpq_1", {"D": "next", "RESET_B": "ring_reset", "SCE": "scan_enable",
                                             "SCD": "chain_before", "Q": "sticky"}),
    # status bit 14 into the first reply byte
    ("spare_c50_a21oi_0", "sg13g2_a21oi_2", {"A1": "status_high_next", "A2": "sticky", "B1": "ring_out_next6",
                                             "Y": "ring_out6_n"}),
    ("spare_c50_inv_1", "sg13g2_inv_2", {"A": "ring_out6_n", "Y": "ring_out6"}),
]

# existing pins that move to a new net
MOVES = [
    ("u_ring.ring_out\\[6\\]$_DFF_PN0_", "D", "ring_out6"),
    # the spare register joins the clk_ring chain between positions 52 and 53, both on its clock leaf
    ("ring_tone_bridge.payload\\[3\\]$_DFFE_PP_", "SCD", "sticky"),
]

# fanout limit of the kit's Liberty, which sign-off enforces
MAX_FANOUT = 8
