# ============================================================================
# frag_reasm_eco.toml : sign-off configuration of the next stepping
# ============================================================================

include  = "signoff/frag_reasm.limits.toml"
design   = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/frag_reasm.v"
def   = "build/flow/results/sky130hd/frag_reasm/eco/6_final.def"
gds   = "build/flow/results/sky130hd/frag_reasm/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Each mode reads the base's constraints, then the port budgets of the next
# stepping.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/eco/ports.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/eco/ports.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the next stepping
# ----------------------------------------------------------------------------
# in_ready and out_ready keep the 4.0 ns of the locked limits.
[[timing.port]]
name      = "in_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "out_*"
modes     = ["func", "shift"]
output_ns = [0.0, 5.5]

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# The port drivers of the host stream are resized and legalized beside their
# old places, so the placement is held by scripts/eco_touched.py instead,
# which fails on any moved register or any moved cell that was not resized.
[frozen]
start  = "build/flow/results/sky130hd/frag_reasm/base/6_final.def"
keep   = ["clock_tree", "logic", "ports", "outline", "pin_order"]

# ----------------------------------------------------------------------------
# Page store macro
# ----------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------
# The SRAM's Liberty limits its address and mask pins to 0.04 ns of slew,
# which no cell of the library can drive. They are held to the 0.5 ns of the
# constraints instead (set_max_transition), as every other pin.
[[timing.macro_pin]]
reason = "the SRAM view limits address and mask slew to 0.04 ns, below what any sky130_fd_sc_hd driver gives; held to the constraints' 0.5 ns"
name = [
  "u_page_store.u_bank_0_lane_0.u_macro/addr0[0]", "u_page_store.u_bank_0_lane_0.u_macro/addr0[1]",
  "u_page_store.u_bank_0_lane_0.u_macro/addr0[2]", "u_page_store.u_bank_0_lane_0.u_macro/addr0[3]",
  "u_page_store.u_bank_0_lane_0.u_macro/addr0[4]", "u_page_store.u_bank_0_lane_0.u_macro/addr0[5]",
  "u_page_store.u_bank_0_lane_0.u_macro/addr0[6]", "u_page_store.u_bank_0_lane_0.u_macro/addr0[7]",
  "u_page_store.u_bank_0_lane_0.u_macro/addr0[8]", "u_page_store.u_bank_0_lane_0.u_macro/addr1[0]",
  "u_page_store.u_bank_0_lane_0.u_macro/addr1[1]", "u_page_store.u_bank_0_lane_0.u_macro/addr1[2]",
  "u_page_store.u_bank_0_lane_0.u_macro/addr1[3]", "u_page_store.u_bank_0_lane_0.u_macro/addr1[4]",
  "u_page_store.u_bank_0_lane_0.u_macro/addr1[5]", "u_page_store.u_bank_0_lane_0.u_macro/addr1[6]",
  "u_page_store.u_bank_0_lane_0.u_macro/addr1[7]", "u_page_store.u_bank_0_lane_0.u_macro/addr1[8]",
  "u_page_store.u_bank_0_lane_0.u_macro/wmask0[0]", "u_page_store.u_bank_0_lane_0.u_macro/wmask0[1]",
  "u_page_store.u_bank_0_lane_0.u_macro/wmask0[2]", "u_page_store.u_bank_0_lane_0.u_macro/wmask0[3]",
  "u_page_store.u_bank_0_lane_1.u_macro/addr0[0]", "u_page_store.u_bank_0_lane_1.u_macro/addr0[1]",
  "u_page_store.u_bank_0_lane_1.u_macro/addr0[2]", "u_page_store.u_bank_0_lane_1.u_macro/addr0[3]",
  "u_page_store.u_bank_0_lane_1.u_macro/addr0[4]", "u_page_store.u_bank_0_lane_1.u_macro/addr0[5]",
  "u_page_store.u_bank_0_lane_1.u_macro/addr0[6]", "u_page_store.u_bank_0_lane_1.u_macro/addr0[7]",
  "u_page_store.u_bank_0_lane_1.u_macro/addr0[8]", "u_page_store.u_bank_0_lane_1.u_macro/addr1[0]",
  "u_page_store.u_bank_0_lane_1.u_macro/addr1[1]", "u_page_store.u_bank_0_lane_1.u_macro/addr1[2]",
  "u_page_store.u_bank_0_lane_1.u_macro/addr1[3]", "u_page_store.u_bank_0_lane_1.u_macro/addr1[4]",
  "u_page_store.u_bank_0_lane_1.u_macro/addr1[5]", "u_page_store.u_bank_0_lane_1.u_macro/addr1[6]",
  "u_page_store.u_bank_0_lane_1.u_macro/addr1[7]", "u_page_store.u_bank_0_lane_1.u_macro/addr1[8]",
  "u_page_store.u_bank_0_lane_1.u_macro/wmask0[0]", "u_page_store.u_bank_0_lane_1.u_macro/wmask0[1]",
  "u_page_store.u_bank_0_lane_1.u_macro/wmask0[2]", "u_page_store.u_bank_0_lane_1.u_macro/wmask0[3]",
  "u_page_store.u_bank_0_lane_2.u_macro/addr0[0]", "u_page_store.u_bank_0_lane_2.u_macro/addr0[1]",
  "u_page_store.u_bank_0_lane_2.u_macro/addr0[2]", "u_page_store.u_bank_0_lane_2.u_macro/addr0[3]",
  "u_page_store.u_bank_0_lane_2.u_macro/addr0[4]", "u_page_store.u_bank_0_lane_2.u_macro/addr0[5]",
  "u_page_store.u_bank_0_lane_2.u_macro/addr0[6]", "u_page_store.u_bank_0_lane_2.u_macro/addr0[7]",
  "u_page_store.u_bank_0_lane_2.u_macro/addr0[8]", "u_page_store.u_bank_0_lane_2.u_macro/addr1[0]",
  "u_page_store.u_bank_0_lane_2.u_macro/addr1[1]", "u_page_store.u_bank_0_lane_2.u_macro/addr1[2]",
  "u_page_store.u_bank_0_lane_2.u_macro/addr1[3]", "u_page_store.u_bank_0_lane_2.u_macro/addr1[4]",
  "u_page_store.u_bank_0_lane_2.u_macro/addr1[5]", "u_page_store.u_bank_0_lane_2.u_macro/addr1[6]",
  "u_page_store.u_bank_0_lane_2.u_macro/addr1[7]", "u_page_store.u_bank_0_lane_2.u_macro/addr1[8]",
  "u_page_store.u_bank_0_lane_2.u_macro/wmask0[0]", "u_page_store.u_bank_0_lane_2.u_macro/wmask0[1]",
  "u_page_store.u_bank_0_lane_2.u_macro/wmask0[2]", "u_page_store.u_bank_0_lane_2.u_macro/wmask0[3]",
  "u_page_store.u_bank_0_lane_3.u_macro/addr0[0]", "u_page_store.u_bank_0_lane_3.u_macro/addr0[1]",
  "u_page_store.u_bank_0_lane_3.u_macro/addr0[2]", "u_page_store.u_bank_0_lane_3.u_macro/addr0[3]",
  "u_page_store.u_bank_0_lane_3.u_macro/addr0[4]", "u_page_store.u_bank_0_lane_3.u_macro/addr0[5]",
  "u_page_store.u_bank_0_lane_3.u_macro/addr0[6]", "u_page_store.u_bank_0_lane_3.u_macro/addr0[7]",
  "u_page_store.u_bank_0_lane_3.u_macro/addr0[8]", "u_page_store.u_bank_0_lane_3.u_macro/addr1[0]",
  "u_page_store.u_bank_0_lane_3.u_macro/addr1[1]", "u_page_store.u_bank_0_lane_3.u_macro/addr1[2]",
  "u_page_store.u_bank_0_lane_3.u_macro/addr1[3]", "u_page_store.u_bank_0_lane_3.u_macro/addr1[4]",
  "u_page_store.u_bank_0_lane_3.u_macro/addr1[5]", "u_page_store.u_bank_0_lane_3.u_macro/addr1[6]",
  "u_page_store.u_bank_0_lane_3.u_macro/addr1[7]", "u_page_store.u_bank_0_lane_3.u_macro/addr1[8]",
  "u_page_store.u_bank_0_lane_3.u_macro/wmask0[0]", "u_page_store.u_bank_0_lane_3.u_macro/wmask0[1]",
  "u_page_store.u_bank_0_lane_3.u_macro/wmask0[2]", "u_page_store.u_bank_0_lane_3.u_macro/wmask0[3]",
  "u_page_store.u_bank_1_lane_0.u_macro/addr0[0]", "u_page_store.u_bank_1_lane_0.u_macro/addr0[1]",
  "u_page_store.u_bank_1_lane_0.u_macro/addr0[2]", "u_page_store.u_bank_1_lane_0.u_macro/addr0[3]",
  "u_page_store.u_bank_1_lane_0.u_macro/addr0[4]", "u_page_store.u_bank_1_lane_0.u_macro/addr0[5]",
  "u_page_store.u_bank_1_lane_0.u_macro/addr0[6]", "u_page_store.u_bank_1_lane_0.u_macro/addr0[7]",
  "u_page_store.u_bank_1_lane_0.u_macro/addr0[8]", "u_page_store.u_bank_1_lane_0.u_macro/addr1[0]",
  "u_page_store.u_bank_1_lane_0.u_macro/addr1[1]", "u_page_store.u_bank_1_lane_0.u_macro/addr1[2]",
  "u_page_store.u_bank_1_lane_0.u_macro/addr1[3]", "u_page_store.u_bank_1_lane_0.u_macro/addr1[4]",
  "u_page_store.u_bank_1_lane_0.u_macro/addr1[5]", "u_page_store.u_bank_1_lane_0.u_macro/addr1[6]",
  "u_page_store.u_bank_1_lane_0.u_macro/addr1[7]", "u_page_store.u_bank_1_lane_0.u_macro/addr1[8]",
  "u_page_store.u_bank_1_lane_0.u_macro/wmask0[0]", "u_page_store.u_bank_1_lane_0.u_macro/wmask0[1]",
  "u_page_store.u_bank_1_lane_0.u_macro/wmask0[2]", "u_page_store.u_bank_1_lane_0.u_macro/wmask0[3]",
  "u_page_store.u_bank_1_lane_1.u_macro/addr0[0]", "u_page_store.u_bank_1_lane_1.u_macro/addr0[1]",
  "u_page_store.u_bank_1_lane_1.u_macro/addr0[2]", "u_page_store.u_bank_1_lane_1.u_macro/addr0[3]",
  "u_page_store.u_bank_1_lane_1.u_macro/addr0[4]", "u_page_store.u_bank_1_lane_1.u_macro/addr0[5]",
  "u_page_store.u_bank_1_lane_1.u_macro/addr0[6]", "u_page_store.u_bank_1_lane_1.u_macro/addr0[7]",
  "u_page_store.u_bank_1_lane_1.u_macro/addr0[8]", "u_page_store.u_bank_1_lane_1.u_macro/addr1[0]",
  "u_page_store.u_bank_1_lane_1.u_macro/addr1[1]", "u_page_store.u_bank_1_lane_1.u_macro/addr1[2]",
  "u_page_store.u_bank_1_lane_1.u_macro/addr1[3]", "u_page_store.u_bank_1_lane_1.u_macro/addr1[4]",
  "u_page_store.u_bank_1_lane_1.u_macro/addr1[5]", "u_page_store.u_bank_1_lane_1.u_macro/addr1[6]",
  "u_page_store.u_bank_1_lane_1.u_macro/addr1[7]", "u_page_store.u_bank_1_lane_1.u_macro/addr1[8]",
  "u_page_store.u_bank_1_lane_1.u_macro/wmask0[0]", "u_page_store.u_bank_1_lane_1.u_macro/wmask0[1]",
  "u_page_store.u_bank_1_lane_1.u_macro/wmask0[2]", "u_page_store.u_bank_1_lane_1.u_macro/wmask0[3]",
  "u_page_store.u_bank_1_lane_2.u_macro/addr0[0]", "u_page_store.u_bank_1_lane_2.u_macro/addr0[1]",
  "u_page_store.u_bank_1_lane_2.u_macro/addr0[2]", "u_page_store.u_bank_1_lane_2.u_macro/addr0[3]",
  "u_page_store.u_bank_1_lane_2.u_macro/addr0[4]", "u_page_store.u_bank_1_lane_2.u_macro/addr0[5]",
  "u_page_store.u_bank_1_lane_2.u_macro/addr0[6]", "u_page_store.u_bank_1_lane_2.u_macro/addr0[7]",
  "u_page_store.u_bank_1_lane_2.u_macro/addr0[8]", "u_page_store.u_bank_1_lane_2.u_macro/addr1[0]",
  "u_page_store.u_bank_1_lane_2.u_macro/addr1[1]", "u_page_store.u_bank_1_lane_2.u_macro/addr1[2]",
  "u_page_store.u_bank_1_lane_2.u_macro/addr1[3]", "u_page_store.u_bank_1_lane_2.u_macro/addr1[4]",
  "u_page_store.u_bank_1_lane_2.u_macro/addr1[5]", "u_page_store.u_bank_1_lane_2.u_macro/addr1[6]",
  "u_page_store.u_bank_1_lane_2.u_macro/addr1[7]", "u_page_store.u_bank_1_lane_2.u_macro/addr1[8]",
  "u_page_store.u_bank_1_lane_2.u_macro/wmask0[0]", "u_page_store.u_bank_1_lane_2.u_macro/wmask0[1]",
  "u_page_store.u_bank_1_lane_2.u_macro/wmask0[2]", "u_page_store.u_bank_1_lane_2.u_macro/wmask0[3]",
  "u_page_store.u_bank_1_lane_3.u_macro/addr0[0]", "u_page_store.u_bank_1_lane_3.u_macro/addr0[1]",
  "u_page_store.u_bank_1_lane_3.u_macro/addr0[2]", "u_page_store.u_bank_1_lane_3.u_macro/addr0[3]",
  "u_page_store.u_bank_1_lane_3.u_macro/addr0[4]", "u_page_store.u_bank_1_lane_3.u_macro/addr0[5]",
  "u_page_store.u_bank_1_lane_3.u_macro/addr0[6]", "u_page_store.u_bank_1_lane_3.u_macro/addr0[7]",
  "u_page_store.u_bank_1_lane_3.u_macro/addr0[8]", "u_page_store.u_bank_1_lane_3.u_macro/addr1[0]",
  "u_page_store.u_bank_1_lane_3.u_macro/addr1[1]", "u_page_store.u_bank_1_lane_3.u_macro/addr1[2]",
  "u_page_store.u_bank_1_lane_3.u_macro/addr1[3]", "u_page_store.u_bank_1_lane_3.u_macro/addr1[4]",
  "u_page_store.u_bank_1_lane_3.u_macro/addr1[5]", "u_page_store.u_bank_1_lane_3.u_macro/addr1[6]",
  "u_page_store.u_bank_1_lane_3.u_macro/addr1[7]", "u_page_store.u_bank_1_lane_3.u_macro/addr1[8]",
  "u_page_store.u_bank_1_lane_3.u_macro/wmask0[0]", "u_page_store.u_bank_1_lane_3.u_macro/wmask0[1]",
  "u_page_store.u_bank_1_lane_3.u_macro/wmask0[2]", "u_page_store.u_bank_1_lane_3.u_macro/wmask0[3]",
  "u_page_store.u_bank_2_lane_0.u_macro/addr0[0]", "u_page_store.u_bank_2_lane_0.u_macro/addr0[1]",
  "u_page_store.u_bank_2_lane_0.u_macro/addr0[2]", "u_page_store.u_bank_2_lane_0.u_macro/addr0[3]",
  "u_page_store.u_bank_2_lane_0.u_macro/addr0[4]", "u_page_store.u_bank_2_lane_0.u_macro/addr0[5]",
  "u_page_store.u_bank_2_lane_0.u_macro/addr0[6]", "u_page_store.u_bank_2_lane_0.u_macro/addr0[7]",
  "u_page_store.u_bank_2_lane_0.u_macro/addr0[8]", "u_page_store.u_bank_2_lane_0.u_macro/addr1[0]",
  "u_page_store.u_bank_2_lane_0.u_macro/addr1[1]", "u_page_store.u_bank_2_lane_0.u_macro/addr1[2]",
  "u_page_store.u_bank_2_lane_0.u_macro/addr1[3]", "u_page_store.u_bank_2_lane_0.u_macro/addr1[4]",
  "u_page_store.u_bank_2_lane_0.u_macro/addr1[5]", "u_page_store.u_bank_2_lane_0.u_macro/addr1[6]",
  "u_page_store.u_bank_2_lane_0.u_macro/addr1[7]", "u_page_store.u_bank_2_lane_0.u_macro/addr1[8]",
  "u_page_store.u_bank_2_lane_0.u_macro/wmask0[0]", "u_page_store.u_bank_2_lane_0.u_macro/wmask0[1]",
  "u_page_store.u_bank_2_lane_0.u_macro/wmask0[2]", "u_page_store.u_bank_2_lane_0.u_macro/wmask0[3]",
  "u_page_store.u_bank_2_lane_1.u_macro/addr0[0]", "u_page_store.u_bank_2_lane_1.u_macro/addr0[1]",
  "u_page_store.u_bank_2_lane_1.u_macro/addr0[2]", "u_page_store.u_bank_2_lane_1.u_macro/addr0[3]",
  "u_page_store.u_bank_2_lane_1.u_macro/addr0[4]", "u_page_store.u_bank_2_lane_1.u_macro/addr0[5]",
  "u_page_store.u_bank_2_lane_1.u_macro/addr0[6]", "u_page_store.u_bank_2_lane_1.u_macro/addr0[7]",
  "u_page_store.u_bank_2_lane_1.u_macro/addr0[8]", "u_page_store.u_bank_2_lane_1.u_macro/addr1[0]",
  "u_page_store.u_bank_2_lane_1.u_macro/addr1[1]", "u_page_store.u_bank_2_lane_1.u_macro/addr1[2]",
  "u_page_store.u_bank_2_lane_1.u_macro/addr1[3]", "u_page_store.u_bank_2_lane_1.u_macro/addr1[4]",
  "u_page_store.u_bank_2_lane_1.u_macro/addr1[5]", "u_page_store.u_bank_2_lane_1.u_macro/addr1[6]",
  "u_page_store.u_bank_2_lane_1.u_macro/addr1[7]", "u_page_store.u_bank_2_lane_1.u_macro/addr1[8]",
  "u_page_store.u_bank_2_lane_1.u_macro/wmask0[0]", "u_page_store.u_bank_2_lane_1.u_macro/wmask0[1]",
  "u_page_store.u_bank_2_lane_1.u_macro/wmask0[2]", "u_page_store.u_bank_2_lane_1.u_macro/wmask0[3]",
  "u_page_store.u_bank_2_lane_2.u_macro/addr0[0]", "u_page_store.u_bank_2_lane_2.u_macro/addr0[1]",
  "u_page_store.u_bank_2_lane_2.u_macro/addr0[2]", "u_page_store.u_bank_2_lane_2.u_macro/addr0[3]",
  "u_page_store.u_bank_2_lane_2.u_macro/addr0[4]", "u_page_store.u_bank_2_lane_2.u_macro/addr0[5]",
  "u_page_store.u_bank_2_lane_2.u_macro/addr0[6]", "u_page_store.u_bank_2_lane_2.u_macro/addr0[7]",
  "u_page_store.u_bank_2_lane_2.u_macro/addr0[8]", "u_page_store.u_bank_2_lane_2.u_macro/addr1[0]",
  "u_page_store.u_bank_2_lane_2.u_macro/addr1[1]", "u_page_store.u_bank_2_lane_2.u_macro/addr1[2]",
  "u_page_store.u_bank_2_lane_2.u_macro/addr1[3]", "u_page_store.u_bank_2_lane_2.u_macro/addr1[4]",
  "u_page_store.u_bank_2_lane_2.u_macro/addr1[5]", "u_page_store.u_bank_2_lane_2.u_macro/addr1[6]",
  "u_page_store.u_bank_2_lane_2.u_macro/addr1[7]", "u_page_store.u_bank_2_lane_2.u_macro/addr1[8]",
  "u_page_store.u_bank_2_lane_2.u_macro/wmask0[0]", "u_page_store.u_bank_2_lane_2.u_macro/wmask0[1]",
  "u_page_store.u_bank_2_lane_2.u_macro/wmask0[2]", "u_page_store.u_bank_2_lane_2.u_macro/wmask0[3]",
  "u_page_store.u_bank_2_lane_3.u_macro/addr0[0]", "u_page_store.u_bank_2_lane_3.u_macro/addr0[1]",
  "u_page_store.u_bank_2_lane_3.u_macro/addr0[2]", "u_page_store.u_bank_2_lane_3.u_macro/addr0[3]",
  "u_page_store.u_bank_2_lane_3.u_macro/addr0[4]", "u_page_store.u_bank_2_lane_3.u_macro/addr0[5]",
  "u_page_store.u_bank_2_lane_3.u_macro/addr0[6]", "u_page_store.u_bank_2_lane_3.u_macro/addr0[7]",
  "u_page_store.u_bank_2_lane_3.u_macro/addr0[8]", "u_page_store.u_bank_2_lane_3.u_macro/addr1[0]",
  "u_page_store.u_bank_2_lane_3.u_macro/addr1[1]", "u_page_store.u_bank_2_lane_3.u_macro/addr1[2]",
  "u_page_store.u_bank_2_lane_3.u_macro/addr1[3]", "u_page_store.u_bank_2_lane_3.u_macro/addr1[4]",
  "u_page_store.u_bank_2_lane_3.u_macro/addr1[5]", "u_page_store.u_bank_2_lane_3.u_macro/addr1[6]",
  "u_page_store.u_bank_2_lane_3.u_macro/addr1[7]", "u_page_store.u_bank_2_lane_3.u_macro/addr1[8]",
  "u_page_store.u_bank_2_lane_3.u_macro/wmask0[0]", "u_page_store.u_bank_2_lane_3.u_macro/wmask0[1]",
  "u_page_store.u_bank_2_lane_3.u_macro/wmask0[2]", "u_page_store.u_bank_2_lane_3.u_macro/wmask0[3]",
]
