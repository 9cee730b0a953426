{
  "counters": [
    {"name": "framing", "first": 16, "pending": 2, "pending0": ["_092279_/A", "_099448_/B_N"], "pending1": ["_099454_/A"], "clear": "_092274_/A"},
    {"name": "orphans", "first": 0, "pending": 0, "pending0": ["_120180_/A", "_099591_/B_N"], "pending1": ["_099596_/A"], "clear": "_099565_/A"}
  ],
  "gates": [
    {"island": "far", "spare": "nand4_0", "cell": "sg13g2_nand4_1", "inputs": {"A": "c7", "B": "c6", "C": "c5", "D": "c4"}, "output": ["Y", "low_nand4"], "function": "bits 7 to 4"},
    {"island": "far", "spare": "nand2_0", "cell": "sg13g2_nand2_1", "inputs": {"A": "c3", "B": "c2"}, "output": ["Y", "low_nand2"], "function": "bits 3 and 2"},
    {"island": "far", "spare": "nand2_1", "cell": "sg13g2_nand2_1", "inputs": {"A": "c9", "B": "c8"}, "output": ["Y", "middle_nand2"], "function": "bits 9 and 8"},
    {"island": "far", "spare": "inv_0", "cell": "sg13g2_inv_1", "inputs": {"A": "c1"}, "output": ["Y", "bit1_n"], "function": "bit 1 inverted"},
    {"island": "far", "spare": "nor4_0", "cell": "sg13g2_nor4_1", "inputs": {"A": "low_nand4", "B": "low_nand2", "C": "middle_nand2", "D": "bit1_n"}, "output": ["Y", "low_all"], "function": "bits 9 to 1 high"},
    {"island": "far", "spare": "inv_1", "cell": "sg13g2_inv_1", "inputs": {"A": "low_all"}, "output": ["Y", "low_all_n"], "function": "low bits' flag inverted"},
    {"island": "near", "spare": "nand4_0", "cell": "sg13g2_nand4_1", "inputs": {"A": "c15", "B": "c14", "C": "c13", "D": "c12"}, "output": ["Y", "high_nand4"], "function": "bits 15 to 12"},
    {"island": "near", "spare": "nand2_0", "cell": "sg13g2_nand2_1", "inputs": {"A": "c11", "B": "c10"}, "output": ["Y", "high_nand2"], "function": "bits 11 and 10"},
    {"island": "near", "spare": "nor4_0", "cell": "sg13g2_nor4_1", "inputs": {"A": "clear", "B": "high_nand4", "C": "high_nand2", "D": "low_all_n"}, "output": ["Y", "near_full"], "function": "near-full flag: bits 15 to 1 high and no clear"},
    {"island": "near", "spare": "inv_0", "cell": "sg13g2_inv_1", "inputs": {"A": "pending0"}, "output": ["Y", "pending0_n"], "function": "tally bit 0 inverted"},
    {"island": "near", "spare": "inv_1", "cell": "sg13g2_inv_1", "inputs": {"A": "pending1"}, "output": ["Y", "pending1_n"], "function": "tally bit 1 inverted"},
    {"island": "near", "spare": "aoi21_0", "cell": "sg13g2_a21oi_1", "inputs": {"A1": "pending0_n", "A2": "pending1_n", "B1": "c0"}, "output": ["Y", "room"], "function": "an event pending and bit 0 low"},
    {"island": "near", "spare": "mux2_0", "cell": "sg13g2_mux2_1", "inputs": {"A0": "pending0", "A1": "room", "S": "near_full"}, "output": ["X", "counted0"], "function": "amount bit 0"},
    {"island": "near", "spare": "nor2_0", "cell": "sg13g2_nor2_1", "inputs": {"A": "pending1_n", "B": "near_full"}, "output": ["Y", "counted1"], "function": "amount bit 1"}
  ],
  "revision": [[0, "low"], [1, "high"]]
}
