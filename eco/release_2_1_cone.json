{
 "generated": "by eco/cone_anchor.py from release 2.0's layout, do not edit; regenerate in a build of that layout with: python3 eco/cone_anchor.py --release 2.1 --base 2.0 --patch build/eco/spares/patch.json --layout build/flow/orfs/results/ihp-sg13g2/lufira_gcr/base/6_final.v --def build/flow/orfs/results/ihp-sg13g2/lufira_gcr/base/6_final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --out eco/release_2_1_cone.json",
 "release": "2.1",
 "source": {"patch": "build/eco/spares/patch.json", "layout": "build/flow/orfs/results/ihp-sg13g2/lufira_gcr/base/6_final.v", "layout_release": "2.0"},
 "cells": [
  {"name": "rectify_0_select", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041649_"}, "B_N": {"new": "_077257_"}, "Y": {"new": "rectify_0_select"}}},
  {"name": "rectify_0", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "rectify_0_select"}, "B_N": {"anchor": "a0"}, "Y": {"new": "rectify_0_out"}}},
  {"name": "rectify_1_select", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041649_"}, "B_N": {"new": "_052249_"}, "Y": {"new": "rectify_1_select"}}},
  {"name": "rectify_1", "master": "sg13g2_or2_1", "pins": {"A": {"new": "rectify_1_select"}, "B": {"anchor": "a1"}, "X": {"new": "rectify_1_out"}}},
  {"name": "rectify_2", "master": "sg13g2_mux2_1", "pins": {"A0": {"anchor": "a2"}, "A1": {"anchor": "a3"}, "S": {"new": "_047227_"}, "X": {"new": "rectify_2_out"}}},
  {"name": "rectify_3", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047227_"}, "B_N": {"anchor": "a4"}, "Y": {"new": "rectify_3_out"}}},
  {"name": "rectify_4", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047227_"}, "B_N": {"anchor": "a5"}, "Y": {"new": "rectify_4_out"}}},
  {"name": "rectify_5", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047227_"}, "B_N": {"anchor": "a6"}, "Y": {"new": "rectify_5_out"}}},
  {"name": "rectify_6", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047227_"}, "B_N": {"anchor": "a7"}, "Y": {"new": "rectify_6_out"}}},
  {"name": "rectify_7", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047227_"}, "B_N": {"anchor": "a8"}, "Y": {"new": "rectify_7_out"}}},
  {"name": "rectify_8", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047227_"}, "B_N": {"anchor": "a9"}, "Y": {"new": "rectify_8_out"}}},
  {"name": "rectify_9", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047227_"}, "B_N": {"anchor": "a10"}, "Y": {"new": "rectify_9_out"}}},
  {"name": "rectify_10", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047227_"}, "B_N": {"anchor": "a11"}, "Y": {"new": "rectify_10_out"}}},
  {"name": "rectify_11", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047227_"}, "B_N": {"anchor": "a12"}, "Y": {"new": "rectify_11_out"}}},
  {"name": "rectify_12", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047227_"}, "B_N": {"anchor": "a13"}, "Y": {"new": "rectify_12_out"}}},
  {"name": "rectify_13", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047227_"}, "B_N": {"anchor": "a14"}, "Y": {"new": "rectify_13_out"}}},
  {"name": "rectify_14", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047227_"}, "B_N": {"anchor": "a15"}, "Y": {"new": "rectify_14_out"}}},
  {"name": "rectify_15", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047227_"}, "B_N": {"anchor": "a16"}, "Y": {"new": "rectify_15_out"}}},
  {"name": "rectify_16", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047227_"}, "B_N": {"anchor": "a17"}, "Y": {"new": "rectify_16_out"}}},
  {"name": "rectify_17", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047227_"}, "B_N": {"anchor": "a18"}, "Y": {"new": "rectify_17_out"}}},
  {"name": "rectify_18", "master": "sg13g2_mux2_1", "pins": {"A0": {"anchor": "a19"}, "A1": {"anchor": "a20"}, "S": {"new": "_047258_"}, "X": {"new": "rectify_18_out"}}},
  {"name": "rectify_19", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047258_"}, "B_N": {"anchor": "a21"}, "Y": {"new": "rectify_19_out"}}},
  {"name": "rectify_20", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047258_"}, "B_N": {"anchor": "a22"}, "Y": {"new": "rectify_20_out"}}},
  {"name": "rectify_21", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047258_"}, "B_N": {"anchor": "a23"}, "Y": {"new": "rectify_21_out"}}},
  {"name": "rectify_22", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047258_"}, "B_N": {"anchor": "a24"}, "Y": {"new": "rectify_22_out"}}},
  {"name": "rectify_23", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047258_"}, "B_N": {"anchor": "a25"}, "Y": {"new": "rectify_23_out"}}},
  {"name": "rectify_24", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047258_"}, "B_N": {"anchor": "a26"}, "Y": {"new": "rectify_24_out"}}},
  {"name": "rectify_25", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047258_"}, "B_N": {"anchor": "a27"}, "Y": {"new": "rectify_25_out"}}},
  {"name": "rectify_26", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047258_"}, "B_N": {"anchor": "a28"}, "Y": {"new": "rectify_26_out"}}},
  {"name": "rectify_27", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047258_"}, "B_N": {"anchor": "a29"}, "Y": {"new": "rectify_27_out"}}},
  {"name": "rectify_28", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047258_"}, "B_N": {"anchor": "a30"}, "Y": {"new": "rectify_28_out"}}},
  {"name": "rectify_29", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047258_"}, "B_N": {"anchor": "a31"}, "Y": {"new": "rectify_29_out"}}},
  {"name": "rectify_30", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047258_"}, "B_N": {"anchor": "a32"}, "Y": {"new": "rectify_30_out"}}},
  {"name": "rectify_31", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047258_"}, "B_N": {"anchor": "a33"}, "Y": {"new": "rectify_31_out"}}},
  {"name": "rectify_32", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047258_"}, "B_N": {"anchor": "a34"}, "Y": {"new": "rectify_32_out"}}},
  {"name": "rectify_33", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_047258_"}, "B_N": {"anchor": "a35"}, "Y": {"new": "rectify_33_out"}}},
  {"name": "rectify_34", "master": "sg13g2_mux2_1", "pins": {"A0": {"anchor": "a36"}, "A1": {"anchor": "a37"}, "S": {"new": "_041681_"}, "X": {"new": "rectify_34_out"}}},
  {"name": "rectify_35", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041681_"}, "B_N": {"anchor": "a38"}, "Y": {"new": "rectify_35_out"}}},
  {"name": "rectify_36", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041681_"}, "B_N": {"anchor": "a39"}, "Y": {"new": "rectify_36_out"}}},
  {"name": "rectify_37", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041681_"}, "B_N": {"anchor": "a40"}, "Y": {"new": "rectify_37_out"}}},
  {"name": "rectify_38", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041681_"}, "B_N": {"anchor": "a41"}, "Y": {"new": "rectify_38_out"}}},
  {"name": "rectify_39", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041681_"}, "B_N": {"anchor": "a42"}, "Y": {"new": "rectify_39_out"}}},
  {"name": "rectify_40", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041681_"}, "B_N": {"anchor": "a43"}, "Y": {"new": "rectify_40_out"}}},
  {"name": "rectify_41", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041681_"}, "B_N": {"anchor": "a44"}, "Y": {"new": "rectify_41_out"}}},
  {"name": "rectify_42", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041681_"}, "B_N": {"anchor": "a45"}, "Y": {"new": "rectify_42_out"}}},
  {"name": "rectify_43", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041681_"}, "B_N": {"anchor": "a46"}, "Y": {"new": "rectify_43_out"}}},
  {"name": "rectify_44", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041681_"}, "B_N": {"anchor": "a47"}, "Y": {"new": "rectify_44_out"}}},
  {"name": "rectify_45", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041681_"}, "B_N": {"anchor": "a48"}, "Y": {"new": "rectify_45_out"}}},
  {"name": "rectify_46", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041681_"}, "B_N": {"anchor": "a49"}, "Y": {"new": "rectify_46_out"}}},
  {"name": "rectify_47", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041681_"}, "B_N": {"anchor": "a50"}, "Y": {"new": "rectify_47_out"}}},
  {"name": "rectify_48", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041681_"}, "B_N": {"anchor": "a51"}, "Y": {"new": "rectify_48_out"}}},
  {"name": "rectify_49", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041681_"}, "B_N": {"anchor": "a52"}, "Y": {"new": "rectify_49_out"}}},
  {"name": "rectify_50", "master": "sg13g2_mux2_1", "pins": {"A0": {"anchor": "a53"}, "A1": {"anchor": "a54"}, "S": {"new": "_041192_"}, "X": {"new": "rectify_50_out"}}},
  {"name": "rectify_51", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041192_"}, "B_N": {"anchor": "a55"}, "Y": {"new": "rectify_51_out"}}},
  {"name": "rectify_52", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041192_"}, "B_N": {"anchor": "a56"}, "Y": {"new": "rectify_52_out"}}},
  {"name": "rectify_53", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041192_"}, "B_N": {"anchor": "a57"}, "Y": {"new": "rectify_53_out"}}},
  {"name": "rectify_54", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041192_"}, "B_N": {"anchor": "a58"}, "Y": {"new": "rectify_54_out"}}},
  {"name": "rectify_55", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041192_"}, "B_N": {"anchor": "a59"}, "Y": {"new": "rectify_55_out"}}},
  {"name": "rectify_56", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041192_"}, "B_N": {"anchor": "a60"}, "Y": {"new": "rectify_56_out"}}},
  {"name": "rectify_57", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041192_"}, "B_N": {"anchor": "a61"}, "Y": {"new": "rectify_57_out"}}},
  {"name": "rectify_58", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041192_"}, "B_N": {"anchor": "a62"}, "Y": {"new": "rectify_58_out"}}},
  {"name": "rectify_59", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041192_"}, "B_N": {"anchor": "a63"}, "Y": {"new": "rectify_59_out"}}},
  {"name": "rectify_60", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041192_"}, "B_N": {"anchor": "a64"}, "Y": {"new": "rectify_60_out"}}},
  {"name": "rectify_61", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041192_"}, "B_N": {"anchor": "a65"}, "Y": {"new": "rectify_61_out"}}},
  {"name": "rectify_62", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041192_"}, "B_N": {"anchor": "a66"}, "Y": {"new": "rectify_62_out"}}},
  {"name": "rectify_63", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041192_"}, "B_N": {"anchor": "a67"}, "Y": {"new": "rectify_63_out"}}},
  {"name": "rectify_64", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041192_"}, "B_N": {"anchor": "a68"}, "Y": {"new": "rectify_64_out"}}},
  {"name": "rectify_65", "master": "sg13g2_nor2b_1", "pins": {"A": {"new": "_041192_"}, "B_N": {"anchor": "a69"}, "Y": {"new": "rectify_65_out"}}},
  {"name": "_101602_", "master": "sg13g2_or3_1", "pins": {"A": {"anchor": "a70"}, "B": {"anchor": "a71"}, "C": {"anchor": "a72"}, "X": {"new": "_009998_"}}},
  {"name": "_101604_", "master": "sg13g2_and3_1", "pins": {"A": {"anchor": "a73"}, "B": {"anchor": "a74"}, "C": {"anchor": "a75"}, "X": {"new": "_010000_"}}},
  {"name": "_101605_", "master": "sg13g2_inv_2", "pins": {"A": {"new": "_010000_"}, "Y": {"new": "_010001_"}}},
  {"name": "_101690_", "master": "sg13g2_and3_2", "pins": {"A": {"new": "_009998_"}, "B": {"anchor": "a76"}, "C": {"anchor": "a74"}, "X": {"new": "_010086_"}}},
  {"name": "_101691_", "master": "sg13g2_inv_2", "pins": {"A": {"new": "_010086_"}, "Y": {"new": "_010087_"}}},
  {"name": "_101775_", "master": "sg13g2_inv_1", "pins": {"A": {"anchor": "a77"}, "Y": {"new": "_010171_"}}},
  {"name": "_119425_", "master": "sg13g2_or2_1", "pins": {"A": {"anchor": "a78"}, "B": {"anchor": "a79"}, "X": {"new": "_027821_"}}},
  {"name": "_119426_", "master": "sg13g2_inv_1", "pins": {"A": {"new": "_027821_"}, "Y": {"new": "_027822_"}}},
  {"name": "_119427_", "master": "sg13g2_buf_1", "pins": {"A": {"new": "_027822_"}, "X": {"new": "_027823_"}}},
  {"name": "_119430_", "master": "sg13g2_buf_2", "pins": {"A": {"new": "_027823_"}, "X": {"new": "_027826_"}}},
  {"name": "_119813_", "master": "sg13g2_nand2_1", "pins": {"A": {"new": "_010087_"}, "B": {"new": "_010001_"}, "Y": {"new": "_028209_"}}},
  {"name": "_119945_", "master": "sg13g2_or3_1", "pins": {"A": {"anchor": "a70"}, "B": {"anchor": "a80"}, "C": {"anchor": "a81"}, "X": {"new": "_028341_"}}},
  {"name": "_119946_", "master": "sg13g2_inv_1", "pins": {"A": {"new": "_028341_"}, "Y": {"new": "_028342_"}}},
  {"name": "_132725_", "master": "sg13g2_nand2_1", "pins": {"A": {"new": "_009998_"}, "B": {"new": "_028341_"}, "Y": {"new": "_041121_"}}},
  {"name": "_132737_", "master": "sg13g2_nand2b_1", "pins": {"A_N": {"anchor": "a82"}, "B": {"new": "_041121_"}, "Y": {"new": "_041133_"}}},
  {"name": "_132738_", "master": "sg13g2_nand3_1", "pins": {"A": {"new": "_041133_"}, "B": {"anchor": "a83"}, "C": {"anchor": "a84"}, "Y": {"new": "_041134_"}}},
  {"name": "_132795_", "master": "sg13g2_nand3_1", "pins": {"A": {"anchor": "a85"}, "B": {"anchor": "a86"}, "C": {"anchor": "a87"}, "Y": {"new": "_041191_"}}},
  {"name": "_132796_", "master": "sg13g2_inv_1", "pins": {"A": {"new": "_041191_"}, "Y": {"new": "_041192_"}}},
  {"name": "_133050_", "master": "sg13g2_a22oi_1", "pins": {"A1": {"anchor": "a88"}, "A2": {"anchor": "a89"}, "B1": {"anchor": "a90"}, "B2": {"anchor": "a91"}, "Y": {"new": "_041446_"}}},
  {"name": "_133251_", "master": "sg13g2_or4_1", "pins": {"A": {"anchor": "a92"}, "B": {"anchor": "a93"}, "C": {"new": "_041134_"}, "D": {"new": "_028209_"}, "X": {"new": "_041647_"}}},
  {"name": "_133253_", "master": "sg13g2_buf_4", "pins": {"A": {"new": "_041647_"}, "X": {"new": "_041649_"}}},
  {"name": "_133285_", "master": "sg13g2_and4_1", "pins": {"A": {"anchor": "a87"}, "B": {"new": "_010171_"}, "C": {"new": "_028342_"}, "D": {"anchor": "a85"}, "X": {"new": "_041681_"}}},
  {"name": "_135280_", "master": "sg13g2_a22oi_1", "pins": {"A1": {"new": "_027826_"}, "A2": {"anchor": "a94"}, "B1": {"anchor": "a95"}, "B2": {"anchor": "a96"}, "Y": {"new": "_043676_"}}},
  {"name": "_135335_", "master": "sg13g2_nand3_1", "pins": {"A": {"anchor": "a97"}, "B": {"new": "_043676_"}, "C": {"anchor": "a98"}, "Y": {"new": "_043731_"}}},
  {"name": "_138831_", "master": "sg13g2_and4_1", "pins": {"A": {"new": "_010171_"}, "B": {"anchor": "a87"}, "C": {"anchor": "a99"}, "D": {"new": "_028342_"}, "X": {"new": "_047227_"}}},
  {"name": "_138862_", "master": "sg13g2_and3_1", "pins": {"A": {"anchor": "a86"}, "B": {"anchor": "a87"}, "C": {"anchor": "a99"}, "X": {"new": "_047258_"}}},
  {"name": "_143853_", "master": "sg13g2_nor2_1", "pins": {"A": {"anchor": "a100"}, "B": {"anchor": "a101"}, "Y": {"new": "_052249_"}}},
  {"name": "_144064_", "master": "sg13g2_a22oi_1", "pins": {"A1": {"anchor": "a102"}, "A2": {"anchor": "a103"}, "B1": {"anchor": "a104"}, "B2": {"anchor": "a105"}, "Y": {"new": "_052460_"}}},
  {"name": "_144065_", "master": "sg13g2_nand2_1", "pins": {"A": {"new": "_052460_"}, "B": {"new": "_041446_"}, "Y": {"new": "_052461_"}}},
  {"name": "_146191_", "master": "sg13g2_o21ai_1", "pins": {"A1": {"anchor": "a106"}, "A2": {"new": "_043731_"}, "B1": {"anchor": "a107"}, "Y": {"new": "_054587_"}}},
  {"name": "_146460_", "master": "sg13g2_nor2_1", "pins": {"A": {"anchor": "a108"}, "B": {"new": "_054587_"}, "Y": {"new": "_054856_"}}},
  {"name": "_146461_", "master": "sg13g2_a21oi_1", "pins": {"A1": {"new": "_043731_"}, "A2": {"anchor": "a109"}, "B1": {"new": "_054856_"}, "Y": {"new": "_054857_"}}},
  {"name": "_164252_", "master": "sg13g2_o21ai_1", "pins": {"A1": {"anchor": "a110"}, "A2": {"new": "_054857_"}, "B1": {"anchor": "a111"}, "Y": {"new": "_072648_"}}},
  {"name": "_168861_", "master": "sg13g2_a221oi_1", "pins": {"A1": {"new": "_072648_"}, "A2": {"anchor": "a112"}, "B1": {"anchor": "a113"}, "B2": {"anchor": "a114"}, "C1": {"new": "_052461_"}, "Y": {"new": "_077257_"}}}
 ],
 "roots": [
  {"register": "u_regs.bus_rdata[8]", "pin": "D", "net": {"new": "rectify_0_out"}},
  {"register": "u_regs.bus_rdata[9]", "pin": "D", "net": {"new": "rectify_1_out"}},
  {"register": "u_regs.ecc_corr_count[0][0]", "pin": "D", "net": {"new": "rectify_2_out"}},
  {"register": "u_regs.ecc_corr_count[0][10]", "pin": "D", "net": {"new": "rectify_3_out"}},
  {"register": "u_regs.ecc_corr_count[0][11]", "pin": "D", "net": {"new": "rectify_4_out"}},
  {"register": "u_regs.ecc_corr_count[0][12]", "pin": "D", "net": {"new": "rectify_5_out"}},
  {"register": "u_regs.ecc_corr_count[0][13]", "pin": "D", "net": {"new": "rectify_6_out"}},
  {"register": "u_regs.ecc_corr_count[0][14]", "pin": "D", "net": {"new": "rectify_7_out"}},
  {"register": "u_regs.ecc_corr_count[0][15]", "pin": "D", "net": {"new": "rectify_8_out"}},
  {"register": "u_regs.ecc_corr_count[0][1]", "pin": "D", "net": {"new": "rectify_9_out"}},
  {"register": "u_regs.ecc_corr_count[0][2]", "pin": "D", "net": {"new": "rectify_10_out"}},
  {"register": "u_regs.ecc_corr_count[0][3]", "pin": "D", "net": {"new": "rectify_11_out"}},
  {"register": "u_regs.ecc_corr_count[0][4]", "pin": "D", "net": {"new": "rectify_12_out"}},
  {"register": "u_regs.ecc_corr_count[0][5]", "pin": "D", "net": {"new": "rectify_13_out"}},
  {"register": "u_regs.ecc_corr_count[0][6]", "pin": "D", "net": {"new": "rectify_14_out"}},
  {"register": "u_regs.ecc_corr_count[0][7]", "pin": "D", "net": {"new": "rectify_15_out"}},
  {"register": "u_regs.ecc_corr_count[0][8]", "pin": "D", "net": {"new": "rectify_16_out"}},
  {"register": "u_regs.ecc_corr_count[0][9]", "pin": "D", "net": {"new": "rectify_17_out"}},
  {"register": "u_regs.ecc_corr_count[1][0]", "pin": "D", "net": {"new": "rectify_18_out"}},
  {"register": "u_regs.ecc_corr_count[1][10]", "pin": "D", "net": {"new": "rectify_19_out"}},
  {"register": "u_regs.ecc_corr_count[1][11]", "pin": "D", "net": {"new": "rectify_20_out"}},
  {"register": "u_regs.ecc_corr_count[1][12]", "pin": "D", "net": {"new": "rectify_21_out"}},
  {"register": "u_regs.ecc_corr_count[1][13]", "pin": "D", "net": {"new": "rectify_22_out"}},
  {"register": "u_regs.ecc_corr_count[1][14]", "pin": "D", "net": {"new": "rectify_23_out"}},
  {"register": "u_regs.ecc_corr_count[1][15]", "pin": "D", "net": {"new": "rectify_24_out"}},
  {"register": "u_regs.ecc_corr_count[1][1]", "pin": "D", "net": {"new": "rectify_25_out"}},
  {"register": "u_regs.ecc_corr_count[1][2]", "pin": "D", "net": {"new": "rectify_26_out"}},
  {"register": "u_regs.ecc_corr_count[1][3]", "pin": "D", "net": {"new": "rectify_27_out"}},
  {"register": "u_regs.ecc_corr_count[1][4]", "pin": "D", "net": {"new": "rectify_28_out"}},
  {"register": "u_regs.ecc_corr_count[1][5]", "pin": "D", "net": {"new": "rectify_29_out"}},
  {"register": "u_regs.ecc_corr_count[1][6]", "pin": "D", "net": {"new": "rectify_30_out"}},
  {"register": "u_regs.ecc_corr_count[1][7]", "pin": "D", "net": {"new": "rectify_31_out"}},
  {"register": "u_regs.ecc_corr_count[1][8]", "pin": "D", "net": {"new": "rectify_32_out"}},
  {"register": "u_regs.ecc_corr_count[1][9]", "pin": "D", "net": {"new": "rectify_33_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][0]", "pin": "D", "net": {"new": "rectify_34_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][10]", "pin": "D", "net": {"new": "rectify_35_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][11]", "pin": "D", "net": {"new": "rectify_36_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][12]", "pin": "D", "net": {"new": "rectify_37_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][13]", "pin": "D", "net": {"new": "rectify_38_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][14]", "pin": "D", "net": {"new": "rectify_39_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][15]", "pin": "D", "net": {"new": "rectify_40_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][1]", "pin": "D", "net": {"new": "rectify_41_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][2]", "pin": "D", "net": {"new": "rectify_42_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][3]", "pin": "D", "net": {"new": "rectify_43_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][4]", "pin": "D", "net": {"new": "rectify_44_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][5]", "pin": "D", "net": {"new": "rectify_45_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][6]", "pin": "D", "net": {"new": "rectify_46_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][7]", "pin": "D", "net": {"new": "rectify_47_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][8]", "pin": "D", "net": {"new": "rectify_48_out"}},
  {"register": "u_regs.ecc_uncorr_count[0][9]", "pin": "D", "net": {"new": "rectify_49_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][0]", "pin": "D", "net": {"new": "rectify_50_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][10]", "pin": "D", "net": {"new": "rectify_51_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][11]", "pin": "D", "net": {"new": "rectify_52_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][12]", "pin": "D", "net": {"new": "rectify_53_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][13]", "pin": "D", "net": {"new": "rectify_54_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][14]", "pin": "D", "net": {"new": "rectify_55_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][15]", "pin": "D", "net": {"new": "rectify_56_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][1]", "pin": "D", "net": {"new": "rectify_57_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][2]", "pin": "D", "net": {"new": "rectify_58_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][3]", "pin": "D", "net": {"new": "rectify_59_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][4]", "pin": "D", "net": {"new": "rectify_60_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][5]", "pin": "D", "net": {"new": "rectify_61_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][6]", "pin": "D", "net": {"new": "rectify_62_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][7]", "pin": "D", "net": {"new": "rectify_63_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][8]", "pin": "D", "net": {"new": "rectify_64_out"}},
  {"register": "u_regs.ecc_uncorr_count[1][9]", "pin": "D", "net": {"new": "rectify_65_out"}}
 ],
 "anchors": [
  {"id": "a0", "layout_net": "_082315_", "fanin": {"gates": 4, "members": [{"register": "u_ch0.u_lms.coef_rdata[8]"}, {"register": "u_ch1.u_lms.coef_rdata[8]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.bus_rdata[8]"}]}, "loads": 0},
  {"id": "a1", "layout_net": "_083604_", "fanin": {"gates": 3, "members": [{"register": "u_ch0.u_lms.coef_rdata[9]"}, {"register": "u_ch1.u_lms.coef_rdata[9]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.bus_rdata[9]"}]}, "loads": 0},
  {"id": "a2", "layout_net": "_026989_", "fanin": {"gates": 2, "members": [{"register": "u_regs.ecc_corr_count[0][0]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][0]"}]}, "loads": 0},
  {"id": "a3", "layout_net": "u_ch0.u_est.word_corr_q", "register": "u_ch0.u_est.word_corr_q", "pin": "Q"},
  {"id": "a4", "layout_net": "_053714_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][10]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][10]"}]}, "loads": 0},
  {"id": "a5", "layout_net": "_053715_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][11]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][11]"}]}, "loads": 0},
  {"id": "a6", "layout_net": "_053716_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][12]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][12]"}]}, "loads": 0},
  {"id": "a7", "layout_net": "_053717_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][13]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][13]"}]}, "loads": 0},
  {"id": "a8", "layout_net": "_053720_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][14]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][14]"}]}, "loads": 0},
  {"id": "a9", "layout_net": "_053721_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][15]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][15]"}]}, "loads": 0},
  {"id": "a10", "layout_net": "_026990_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][1]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][1]"}]}, "loads": 0},
  {"id": "a11", "layout_net": "_026991_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][2]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][2]"}]}, "loads": 0},
  {"id": "a12", "layout_net": "_053707_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][3]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][3]"}]}, "loads": 0},
  {"id": "a13", "layout_net": "_053708_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][4]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][4]"}]}, "loads": 0},
  {"id": "a14", "layout_net": "_053709_", "fanin": {"gates": 2, "members": [{"register": "u_regs.ecc_corr_count[0][4]"}, {"register": "u_regs.ecc_corr_count[0][5]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][5]"}]}, "loads": 0},
  {"id": "a15", "layout_net": "_053710_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][6]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][6]"}]}, "loads": 0},
  {"id": "a16", "layout_net": "_053711_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][7]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][7]"}]}, "loads": 0},
  {"id": "a17", "layout_net": "_053712_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][8]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][8]"}]}, "loads": 0},
  {"id": "a18", "layout_net": "_053713_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][9]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[0][9]"}]}, "loads": 0},
  {"id": "a19", "layout_net": "_018628_", "fanin": {"gates": 2, "members": [{"register": "u_regs.ecc_corr_count[1][0]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][0]"}]}, "loads": 0},
  {"id": "a20", "layout_net": "u_ch1.u_est.word_corr_q", "register": "u_ch1.u_est.word_corr_q", "pin": "Q"},
  {"id": "a21", "layout_net": "_018672_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][10]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][10]"}]}, "loads": 0},
  {"id": "a22", "layout_net": "_018673_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][11]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][11]"}]}, "loads": 0},
  {"id": "a23", "layout_net": "_018681_", "fanin": {"gates": 2, "members": [{"register": "u_regs.ecc_corr_count[1][11]"}, {"register": "u_regs.ecc_corr_count[1][12]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][12]"}]}, "loads": 0},
  {"id": "a24", "layout_net": "_018675_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][13]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][13]"}]}, "loads": 0},
  {"id": "a25", "layout_net": "_018677_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][14]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][14]"}]}, "loads": 0},
  {"id": "a26", "layout_net": "_018678_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][14]"}, {"register": "u_regs.ecc_corr_count[1][15]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][15]"}]}, "loads": 0},
  {"id": "a27", "layout_net": "_018630_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][1]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][1]"}]}, "loads": 0},
  {"id": "a28", "layout_net": "_018631_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][2]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][2]"}]}, "loads": 0},
  {"id": "a29", "layout_net": "_018679_", "fanin": {"gates": 2, "members": [{"register": "u_regs.ecc_corr_count[1][2]"}, {"register": "u_regs.ecc_corr_count[1][3]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][3]"}]}, "loads": 0},
  {"id": "a30", "layout_net": "_018659_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][4]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][4]"}]}, "loads": 0},
  {"id": "a31", "layout_net": "_018661_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][5]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][5]"}]}, "loads": 0},
  {"id": "a32", "layout_net": "_018663_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][6]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][6]"}]}, "loads": 0},
  {"id": "a33", "layout_net": "_018665_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][7]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][7]"}]}, "loads": 0},
  {"id": "a34", "layout_net": "_018668_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][8]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][8]"}]}, "loads": 0},
  {"id": "a35", "layout_net": "_018669_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][9]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][9]"}]}, "loads": 0},
  {"id": "a36", "layout_net": "_042682_", "fanin": {"gates": 2, "members": [{"register": "u_regs.ecc_uncorr_count[0][0]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][0]"}]}, "loads": 0},
  {"id": "a37", "layout_net": "u_ch0.u_est.word_uncorr_q", "register": "u_ch0.u_est.word_uncorr_q", "pin": "Q"},
  {"id": "a38", "layout_net": "_054561_", "fanin": {"gates": 2, "members": [{"register": "u_regs.ecc_uncorr_count[0][10]"}, {"register": "u_regs.ecc_uncorr_count[0][9]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][10]"}]}, "loads": 0},
  {"id": "a39", "layout_net": "_054563_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][11]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][11]"}]}, "loads": 0},
  {"id": "a40", "layout_net": "_054565_", "fanin": {"gates": 2, "members": [{"register": "u_regs.ecc_uncorr_count[0][11]"}, {"register": "u_regs.ecc_uncorr_count[0][12]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][12]"}]}, "loads": 0},
  {"id": "a41", "layout_net": "_054566_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][13]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][13]"}]}, "loads": 0},
  {"id": "a42", "layout_net": "_054568_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][14]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][14]"}]}, "loads": 0},
  {"id": "a43", "layout_net": "_054569_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][14]"}, {"register": "u_regs.ecc_uncorr_count[0][15]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][15]"}]}, "loads": 0},
  {"id": "a44", "layout_net": "_027306_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][1]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][1]"}]}, "loads": 0},
  {"id": "a45", "layout_net": "_027307_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][2]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][2]"}]}, "loads": 0},
  {"id": "a46", "layout_net": "_027310_", "fanin": {"gates": 2, "members": [{"register": "u_regs.ecc_uncorr_count[0][2]"}, {"register": "u_regs.ecc_uncorr_count[0][3]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][3]"}]}, "loads": 0},
  {"id": "a47", "layout_net": "_027312_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][4]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][4]"}]}, "loads": 0},
  {"id": "a48", "layout_net": "_042693_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][5]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][5]"}]}, "loads": 0},
  {"id": "a49", "layout_net": "_042694_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][6]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][6]"}]}, "loads": 0},
  {"id": "a50", "layout_net": "_054555_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][7]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][7]"}]}, "loads": 0},
  {"id": "a51", "layout_net": "_054557_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][8]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][8]"}]}, "loads": 0},
  {"id": "a52", "layout_net": "_054558_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][9]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[0][9]"}]}, "loads": 0},
  {"id": "a53", "layout_net": "_018688_", "fanin": {"gates": 2, "members": [{"register": "u_regs.ecc_uncorr_count[1][0]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][0]"}]}, "loads": 0},
  {"id": "a54", "layout_net": "u_ch1.u_est.word_uncorr_q", "register": "u_ch1.u_est.word_uncorr_q", "pin": "Q"},
  {"id": "a55", "layout_net": "_048092_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][10]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][10]"}]}, "loads": 0},
  {"id": "a56", "layout_net": "_048093_", "fanin": {"gates": 2, "members": [{"register": "u_regs.ecc_uncorr_count[1][10]"}, {"register": "u_regs.ecc_uncorr_count[1][11]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][11]"}]}, "loads": 0},
  {"id": "a57", "layout_net": "_048094_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][12]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][12]"}]}, "loads": 0},
  {"id": "a58", "layout_net": "_048096_", "fanin": {"gates": 2, "members": [{"register": "u_regs.ecc_uncorr_count[1][12]"}, {"register": "u_regs.ecc_uncorr_count[1][13]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][13]"}]}, "loads": 0},
  {"id": "a59", "layout_net": "_048097_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][14]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][14]"}]}, "loads": 0},
  {"id": "a60", "layout_net": "_048098_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][14]"}, {"register": "u_regs.ecc_uncorr_count[1][15]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][15]"}]}, "loads": 0},
  {"id": "a61", "layout_net": "_018690_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][1]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][1]"}]}, "loads": 0},
  {"id": "a62", "layout_net": "_035492_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][2]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][2]"}]}, "loads": 0},
  {"id": "a63", "layout_net": "_035493_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][3]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][3]"}]}, "loads": 0},
  {"id": "a64", "layout_net": "_035494_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][4]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][4]"}]}, "loads": 0},
  {"id": "a65", "layout_net": "_035496_", "fanin": {"gates": 2, "members": [{"register": "u_regs.ecc_uncorr_count[1][4]"}, {"register": "u_regs.ecc_uncorr_count[1][5]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][5]"}]}, "loads": 0},
  {"id": "a66", "layout_net": "_035497_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][6]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][6]"}]}, "loads": 0},
  {"id": "a67", "layout_net": "_048088_", "fanin": {"gates": 2, "members": [{"register": "u_regs.ecc_uncorr_count[1][6]"}, {"register": "u_regs.ecc_uncorr_count[1][7]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][7]"}]}, "loads": 0},
  {"id": "a68", "layout_net": "_048089_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][8]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][8]"}]}, "loads": 0},
  {"id": "a69", "layout_net": "_048091_", "fanin": {"gates": 2, "members": [{"register": "u_regs.ecc_uncorr_count[1][8]"}, {"register": "u_regs.ecc_uncorr_count[1][9]"}]}, "fanout": {"gates": 1, "members": [{"register": "u_regs.ecc_uncorr_count[1][9]"}]}, "loads": 0},
  {"id": "a70", "layout_net": "u_reg_port.bus_addr[7]", "register": "u_reg_port.bus_addr[7]", "pin": "Q"},
  {"id": "a71", "layout_net": "u_reg_port.bus_addr[5]", "register": "u_reg_port.bus_addr[5]", "pin": "Q"},
  {"id": "a72", "layout_net": "net1940", "fanin": {"gates": 1, "members": [{"register": "u_reg_port.bus_addr[6]"}]}, "fanout": {"gates": 2, "members": [{"register": "u_regs.coef_wr_q[1]"}]}, "loads": 5},
  {"id": "a73", "layout_net": "_026120_", "fanin": {"gates": 2, "members": [{"register": "u_reg_port.bus_addr[6]"}, {"register": "u_reg_port.bus_addr[7]"}]}, "fanout": {"gates": 3, "members": [{"register": "u_regs.est_rd_req_q[1]"}]}, "loads": 1},
  {"id": "a74", "layout_net": "u_regs.est_wait", "register": "u_regs.est_wait", "pin": "Q"},
  {"id": "a75", "layout_net": "u_ch1.u_est.host_done_q", "register": "u_ch1.u_est.host_done_q", "pin": "Q"},
  {"id": "a76", "layout_net": "u_ch0.u_est.host_done_q", "register": "u_ch0.u_est.host_done_q", "pin": "Q"},
  {"id": "a77", "layout_net": "_026125_", "fanin": {"gates": 1, "members": [{"register": "u_reg_port.bus_req"}]}, "fanout": {"gates": 4, "members": [{"register": "u_regs.inj_mask_hi[12]"}, {"register": "u_regs.inj_mask_hi[7]"}, {"register": "u_regs.inj_mask_lo[13]"}, {"register": "u_regs.inj_mask_lo[14]"}, {"register": "u_regs.inj_mask_lo[15]"}]}, "loads": 2},
  {"id": "a78", "layout_net": "_023918_", "fanin": {"gates": 2, "members": [{"register": "u_reg_port.bus_addr[0]"}, {"register": "u_reg_port.bus_addr[1]"}]}, "fanout": {"gates": 7, "members": [{"register": "u_regs.auto_place[0]"}, {"register": "u_regs.coef_wr_q[0]"}, {"register": "u_regs.coef_wr_q[1]"}, {"register": "u_regs.est_en[0]"}, {"register": "u_regs.est_rd_addr[0][0]"}, {"register": "u_regs.est_rd_addr[0][5]"}, {"register": "u_regs.est_rd_addr[1][0]"}, {"register": "u_regs.est_rd_addr[1][5]"}, {"register": "u_regs.inj_mask_lo[13]"}, {"register": "u_regs.inj_mask_lo[14]"}, {"register": "u_regs.inj_mask_lo[15]"}, {"register": "u_regs.lms_en[0]"}, {"register": "u_regs.place_len_c[1][5]"}]}, "loads": 1},
  {"id": "a79", "layout_net": "_005990_", "fanin": {"gates": 1, "members": [{"register": "u_reg_port.bus_addr[2]"}]}, "fanout": {"gates": 5, "members": [{"register": "u_regs.coef_wr_q[0]"}, {"register": "u_regs.coef_wr_q[1]"}, {"register": "u_regs.place_cmd_q[0]"}]}, "loads": 5},
  {"id": "a80", "layout_net": "u_reg_port.bus_addr[6]", "register": "u_reg_port.bus_addr[6]", "pin": "Q"},
  {"id": "a81", "layout_net": "net1938", "fanin": {"gates": 1, "members": [{"register": "u_reg_port.bus_addr[5]"}]}, "fanout": {"gates": 5, "members": [{"register": "u_regs.est_rd_req_q[0]"}, {"register": "u_regs.est_rd_req_q[1]"}]}, "loads": 5},
  {"id": "a82", "layout_net": "_053810_", "fanin": {"gates": 2, "members": [{"register": "u_reg_port.bus_req"}]}, "fanout": {"gates": 2, "members": [{"register": "u_regs.est_rd_req_q[0]"}, {"register": "u_regs.est_rd_req_q[1]"}]}, "loads": 2},
  {"id": "a83", "layout_net": "_005468_", "fanin": {"gates": 2, "members": [{"register": "u_reg_port.bus_addr[7]"}, {"register": "u_reg_port.bus_req"}]}, "fanout": {"gates": 2, "members": [{"register": "u_regs.coef_wait"}]}, "loads": 2},
  {"id": "a84", "layout_net": "u_reg_port.bus_req", "register": "u_reg_port.bus_req", "pin": "Q"},
  {"id": "a85", "layout_net": "_040291_", "fanin": {"gates": 3, "members": [{"register": "u_reg_port.bus_addr[2]"}]}, "fanout": {"gates": 5, "members": [{"register": "u_regs.inj_mask_lo[13]"}, {"register": "u_regs.inj_mask_lo[14]"}, {"register": "u_regs.inj_mask_lo[15]"}]}, "loads": 5},
  {"id": "a86", "layout_net": "_039355_", "fanin": {"gates": 2, "members": [{"register": "u_reg_port.bus_req"}]}, "fanout": {"gates": 4, "members": [{"register": "u_regs.place_len_c[1][5]"}]}, "loads": 1},
  {"id": "a87", "layout_net": "u_reg_port.bus_addr[4]", "register": "u_reg_port.bus_addr[4]", "pin": "Q"},
  {"id": "a88", "layout_net": "u_regs.inj_mask_hi[8]", "register": "u_regs.inj_mask_hi[8]", "pin": "Q"},
  {"id": "a89", "layout_net": "_053920_", "fanin": {"gates": 5, "members": [{"register": "u_reg_port.bus_addr[4]"}, {"register": "u_reg_port.bus_addr[5]"}, {"register": "u_reg_port.bus_addr[7]"}]}, "fanout": {"gates": 3, "members": [{"register": "u_regs.inj_mask_hi[12]"}, {"register": "u_regs.inj_mask_hi[7]"}]}, "loads": 8},
  {"id": "a90", "layout_net": "u_regs.inj_mask_lo[8]", "register": "u_regs.inj_mask_lo[8]", "pin": "Q"},
  {"id": "a91", "layout_net": "_053950_", "fanin": {"gates": 5, "members": [{"register": "u_reg_port.bus_addr[4]"}, {"register": "u_reg_port.bus_addr[5]"}, {"register": "u_reg_port.bus_addr[7]"}]}, "fanout": {"gates": 5, "members": [{"register": "u_regs.bus_rdata[11]"}, {"register": "u_regs.bus_rdata[13]"}, {"register": "u_regs.bus_rdata[14]"}]}, "loads": 8},
  {"id": "a92", "layout_net": "u_reg_port.bus_write", "register": "u_reg_port.bus_write", "pin": "Q"},
  {"id": "a93", "layout_net": "u_regs.coef_wait", "register": "u_regs.coef_wait", "pin": "Q"},
  {"id": "a94", "layout_net": "u_regs.ecc_uncorr_count[1][8]", "register": "u_regs.ecc_uncorr_count[1][8]", "pin": "Q"},
  {"id": "a95", "layout_net": "u_regs.est_done_count[1][8]", "register": "u_regs.est_done_count[1][8]", "pin": "Q"},
  {"id": "a96", "layout_net": "_039497_", "fanin": {"gates": 5, "members": [{"register": "u_reg_port.bus_addr[2]"}]}, "fanout": {"gates": 6, "members": [{"register": "u_regs.bus_rdata[2]"}]}, "loads": 4},
  {"id": "a97", "layout_net": "_023623_", "fanin": {"gates": 1, "members": [{"register": "u_ch1.u_place.main_peak[16]"}, {"register": "u_regs.est_fail_count[1][8]"}]}, "fanout": {"gates": 8, "members": [{"register": "u_regs.bus_rdata[8]"}]}, "loads": 1},
  {"id": "a98", "layout_net": "_039394_", "fanin": {"gates": 1, "members": [{"register": "u_regs.ecc_corr_count[1][8]"}]}, "fanout": {"gates": 8, "members": [{"register": "u_regs.bus_rdata[8]"}]}, "loads": 1},
  {"id": "a99", "layout_net": "_040349_", "fanin": {"gates": 2, "members": [{"register": "u_reg_port.bus_addr[0]"}]}, "fanout": {"gates": 7, "members": [{"register": "u_ch1.u_lms.g_far[0].far_acc[3][17]"}, {"register": "u_ch1.u_lms.near_acc[3][19]"}]}, "loads": 2},
  {"id": "a100", "layout_net": "_042164_", "fanin": {"gates": 3, "members": [{"register": "u_reg_port.bus_addr[4]"}, {"register": "u_reg_port.bus_addr[5]"}, {"register": "u_reg_port.bus_addr[7]"}]}, "fanout": {"gates": 4, "members": [{"register": "u_regs.inj_mask_lo[13]"}, {"register": "u_regs.inj_mask_lo[14]"}, {"register": "u_regs.inj_mask_lo[15]"}]}, "loads": 3},
  {"id": "a101", "layout_net": "_039525_", "fanin": {"gates": 3, "members": [{"register": "u_reg_port.bus_addr[0]"}, {"register": "u_reg_port.bus_addr[2]"}, {"register": "u_reg_port.bus_addr[3]"}]}, "fanout": {"gates": 7, "members": [{"register": "u_ch0.u_lms.near_acc[1][10]"}, {"register": "u_ch0.u_lms.near_acc[1][11]"}, {"register": "u_ch0.u_lms.near_acc[1][12]"}, {"register": "u_ch0.u_lms.near_acc[1][13]"}, {"register": "u_ch0.u_lms.near_acc[1][14]"}, {"register": "u_ch0.u_lms.near_acc[1][15]"}, {"register": "u_ch0.u_lms.near_acc[1][16]"}, {"register": "u_ch0.u_lms.near_acc[1][17]"}, {"register": "u_ch0.u_lms.near_acc[1][18]"}, {"register": "u_ch0.u_lms.near_acc[1][19]"}, {"register": "u_ch0.u_lms.near_acc[1][8]"}, {"register": "u_ch0.u_lms.near_acc[1][9]"}, {"register": "u_ch1.u_lms.g_far[1].far_acc[1][12]"}, {"register": "u_ch1.u_lms.g_far[1].far_acc[1][17]"}, {"register": "u_ch1.u_lms.g_far[1].far_acc[1][19]"}, {"register": "u_ch1.u_lms.g_far[1].far_acc[1][8]"}, {"register": "u_ch1.u_lms.near_acc[1][10]"}, {"register": "u_ch1.u_lms.near_acc[1][11]"}, {"register": "u_ch1.u_lms.near_acc[1][12]"}, {"register": "u_ch1.u_lms.near_acc[1][13]"}, {"register": "u_ch1.u_lms.near_acc[1][15]"}, {"register": "u_ch1.u_lms.near_acc[1][16]"}, {"register": "u_ch1.u_lms.near_acc[1][17]"}, {"register": "u_ch1.u_lms.near_acc[1][18]"}, {"register": "u_ch1.u_lms.near_acc[1][19]"}, {"register": "u_ch1.u_lms.near_acc[1][8]"}, {"register": "u_ch1.u_lms.near_acc[1][9]"}]}, "loads": 2},
  {"id": "a102", "layout_net": "_053932_", "fanin": {"gates": 6, "members": [{"register": "u_reg_port.bus_addr[4]"}, {"register": "u_reg_port.bus_addr[5]"}, {"register": "u_reg_port.bus_addr[7]"}]}, "fanout": {"gates": 5, "members": [{"register": "u_regs.bus_rdata[11]"}, {"register": "u_regs.bus_rdata[12]"}]}, "loads": 8},
  {"id": "a103", "layout_net": "u_regs.scratch[8]", "register": "u_regs.scratch[8]", "pin": "Q"},
  {"id": "a104", "layout_net": "u_regs.inj_channel", "register": "u_regs.inj_channel", "pin": "Q"},
  {"id": "a105", "layout_net": "_053945_", "fanin": {"gates": 5, "members": [{"register": "u_reg_port.bus_addr[2]"}, {"register": "u_reg_port.bus_addr[4]"}, {"register": "u_reg_port.bus_addr[5]"}, {"register": "u_reg_port.bus_addr[7]"}]}, "fanout": {"gates": 6, "members": [{"register": "u_regs.inj_armed"}, {"register": "u_regs.inj_word[1]"}, {"register": "u_regs.inj_word[2]"}]}, "loads": 1},
  {"id": "a106", "layout_net": "u_reg_port.bus_addr[3]", "register": "u_reg_port.bus_addr[3]", "pin": "Q"},
  {"id": "a107", "layout_net": "u_regs.est_rd_hi[1][8]", "register": "u_regs.est_rd_hi[1][8]", "pin": "Q"},
  {"id": "a108", "layout_net": "_022984_", "fanin": {"gates": 3, "members": [{"register": "u_reg_port.bus_addr[1]"}]}, "fanout": {"gates": 8, "members": [{"register": "u_regs.bus_rdata[8]"}]}, "loads": 5},
  {"id": "a109", "layout_net": "_005771_", "fanin": {"gates": 1, "members": [{"register": "u_reg_port.bus_addr[3]"}]}, "fanout": {"gates": 3, "members": [{"register": "u_regs.coef_wr_q[0]"}, {"register": "u_regs.coef_wr_q[1]"}]}, "loads": 5},
  {"id": "a110", "layout_net": "_005778_", "fanin": {"gates": 1, "members": [{"register": "u_reg_port.bus_addr[4]"}]}, "fanout": {"gates": 4, "members": [{"register": "u_regs.place_len_a[1][6]"}]}, "loads": 5},
  {"id": "a111", "layout_net": "_039635_", "fanin": {"gates": 1, "members": [{"register": "u_regs.broad_min[1][8]"}]}, "fanout": {"gates": 6, "members": [{"register": "u_regs.bus_rdata[8]"}]}, "loads": 1},
  {"id": "a112", "layout_net": "_054371_", "fanin": {"gates": 5, "members": [{"register": "u_reg_port.bus_addr[0]"}]}, "fanout": {"gates": 6, "members": [{"register": "u_regs.bus_rdata[10]"}]}, "loads": 1},
  {"id": "a113", "layout_net": "_073225_", "fanin": {"gates": 2, "members": [{"register": "u_regs.broad_min[0][8]"}]}, "fanout": {"gates": 5, "members": [{"register": "u_regs.bus_rdata[8]"}]}, "loads": 1},
  {"id": "a114", "layout_net": "_054280_", "fanin": {"gates": 6, "members": [{"register": "u_reg_port.bus_addr[0]"}]}, "fanout": {"gates": 4, "members": [{"register": "u_regs.bus_rdata[0]"}, {"register": "u_regs.bus_rdata[1]"}]}, "loads": 3}
 ]
}
