# Sanaga-OAM sign-off configuration of metal revision 1 of the final revision (one flat level)
include = "signoff/sanaga_oam.limits.toml"
name = "sanaga_oam_final_m1"
design = "$build/src/sanaga_oam_final_m1.json"
patience = 3

# make signoff passes the build folders (-D build=... -D base=... -D final=...). The design description and the
# sources are the base's with the final revision's and metal revision 1's patches of eco/ applied, written by
# make into the build folder. files.synth is metal revision 1's RTL as synthesized, against which the layout's
# netlist is proved; the layout is the final revision's routed layout with the metal ECO applied.
[vars]
build = "build/final_m1"
base = "build/base"
final = "build/final"

[files]
synth = "$build/synth/sanaga_oam.v"
def = "$build/orfs/results/sky130hd/sanaga_oam/base/6_final.def"
gds = "$build/orfs/results/sky130hd/sanaga_oam/base/6_final.gds"

# The layout reads copies of the kit's SRAM LEFs that give every input pin an antenna gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["model/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

# Metal revision 1 changes metal alone: the same cells in the same places, fill included, with met4, via3,
# met5 and via4 as in the final revision's routed layout, and the base's ports, pins and outline.
[frozen]
start = "$final/orfs/results/sky130hd/sanaga_oam/base/6_final.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["met4", "via3", "met5", "via4"]
reason = "Metal revision 1 is made on the final revision's spare cells in met1 to met3 and their vias; the base layers and the upper two metals with their vias are the final revision's."

[[mode]]
name = "func"
sdc = ["constraints/sanaga_oam.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sanaga_oam.shift.sdc"]

[[timing.macro_pin]]
name = ["*u_bank.u_macro/addr0*", "*u_bank.u_macro/addr1*", "*u_bank.u_macro/wmask0*"]
reason = "The kit's SRAM Liberty limits the address and mask pins to a 0.04 ns slew that no cell of the library can drive, so these pins are held to the design's 0.75 ns limit of the SDC."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout swaps every flop for its scan twin and stitches 16 chains by location after the first placement; scan_out stands in the RTL tied low and is rewired then."

# Feed points on the met5 strap ends at the west and east die edges, as printed by make power-sources
# for the 2,926 by 2,090 um outline.
[power]
sources.VDD = [
    ["met5", 1.00, 2061.76],
    ["met5", 2925.00, 2061.76],
    ["met5", 1.00, 2020.96],
    ["met5", 2925.00, 2020.96],
    ["met5", 1.00, 1980.16],
    ["met5", 2925.00, 1980.16],
    ["met5", 1.00, 1939.36],
    ["met5", 2925.00, 1939.36],
    ["met5", 1.00, 1898.56],
    ["met5", 2925.00, 1898.56],
    ["met5", 1.00, 1857.76],
    ["met5", 2925.00, 1857.76],
    ["met5", 1.00, 1816.96],
    ["met5", 2925.00, 1816.96],
    ["met5", 1.00, 1776.16],
    ["met5", 2925.00, 1776.16],
    ["met5", 1.00, 1735.36],
    ["met5", 2925.00, 1735.36],
    ["met5", 1.00, 1694.56],
    ["met5", 2925.00, 1694.56],
    ["met5", 1.00, 1653.76],
    ["met5", 2925.00, 1653.76],
    ["met5", 1.00, 1612.96],
    ["met5", 2925.00, 1612.96],
    ["met5", 1.00, 1572.16],
    ["met5", 2925.00, 1572.16],
    ["met5", 1.00, 1531.36],
    ["met5", 2925.00, 1531.36],
    ["met5", 1.00, 1490.56],
    ["met5", 2925.00, 1490.56],
    ["met5", 1.00, 1449.76],
    ["met5", 2925.00, 1449.76],
    ["met5", 1.00, 1408.96],
    ["met5", 2925.00, 1408.96],
    ["met5", 1.00, 1368.16],
    ["met5", 2925.00, 1368.16],
    ["met5", 1.00, 1327.36],
    ["met5", 2925.00, 1327.36],
    ["met5", 1.00, 1286.56],
    ["met5", 2925.00, 1286.56],
    ["met5", 1.00, 1245.76],
    ["met5", 2925.00, 1245.76],
    ["met5", 1.00, 1204.96],
    ["met5", 2925.00, 1204.96],
    ["met5", 1.00, 1164.16],
    ["met5", 2925.00, 1164.16],
    ["met5", 1.00, 1123.36],
    ["met5", 2925.00, 1123.36],
    ["met5", 1.00, 1082.56],
    ["met5", 2925.00, 1082.56],
    ["met5", 1.00, 1041.76],
    ["met5", 2925.00, 1041.76],
    ["met5", 1.00, 1000.96],
    ["met5", 2925.00, 1000.96],
    ["met5", 1.00, 960.16],
    ["met5", 2925.00, 960.16],
    ["met5", 1.00, 919.36],
    ["met5", 2925.00, 919.36],
    ["met5", 1.00, 878.56],
    ["met5", 2925.00, 878.56],
    ["met5", 1.00, 837.76],
    ["met5", 2925.00, 837.76],
    ["met5", 1.00, 796.96],
    ["met5", 2925.00, 796.96],
    ["met5", 1.00, 756.16],
    ["met5", 2925.00, 756.16],
    ["met5", 1.00, 715.36],
    ["met5", 2925.00, 715.36],
    ["met5", 1.00, 674.56],
    ["met5", 2925.00, 674.56],
    ["met5", 1.00, 633.76],
    ["met5", 2925.00, 633.76],
    ["met5", 1.00, 592.96],
    ["met5", 2925.00, 592.96],
    ["met5", 1.00, 552.16],
    ["met5", 2925.00, 552.16],
    ["met5", 1.00, 511.36],
    ["met5", 2925.00, 511.36],
    ["met5", 1.00, 470.56],
    ["met5", 2925.00, 470.56],
    ["met5", 1.00, 429.76],
    ["met5", 2925.00, 429.76],
    ["met5", 1.00, 388.96],
    ["met5", 2925.00, 388.96],
    ["met5", 1.00, 348.16],
    ["met5", 2925.00, 348.16],
    ["met5", 1.00, 307.36],
    ["met5", 2925.00, 307.36],
    ["met5", 1.00, 266.56],
    ["met5", 2925.00, 266.56],
    ["met5", 1.00, 225.76],
    ["met5", 2925.00, 225.76],
    ["met5", 1.00, 184.96],
    ["met5", 2925.00, 184.96],
    ["met5", 1.00, 144.16],
    ["met5", 2925.00, 144.16],
    ["met5", 1.00, 103.36],
    ["met5", 2925.00, 103.36],
    ["met5", 1.00, 62.56],
    ["met5", 2925.00, 62.56],
]
sources.VSS = [
    ["met5", 1.00, 2041.36],
    ["met5", 2925.00, 2041.36],
    ["met5", 1.00, 2000.56],
    ["met5", 2925.00, 2000.56],
    ["met5", 1.00, 1959.76],
    ["met5", 2925.00, 1959.76],
    ["met5", 1.00, 1918.96],
    ["met5", 2925.00, 1918.96],
    ["met5", 1.00, 1878.16],
    ["met5", 2925.00, 1878.16],
    ["met5", 1.00, 1837.36],
    ["met5", 2925.00, 1837.36],
    ["met5", 1.00, 1796.56],
    ["met5", 2925.00, 1796.56],
    ["met5", 1.00, 1755.76],
    ["met5", 2925.00, 1755.76],
    ["met5", 1.00, 1714.96],
    ["met5", 2925.00, 1714.96],
    ["met5", 1.00, 1674.16],
    ["met5", 2925.00, 1674.16],
    ["met5", 1.00, 1633.36],
    ["met5", 2925.00, 1633.36],
    ["met5", 1.00, 1592.56],
    ["met5", 2925.00, 1592.56],
    ["met5", 1.00, 1551.76],
    ["met5", 2925.00, 1551.76],
    ["met5", 1.00, 1510.96],
    ["met5", 2925.00, 1510.96],
    ["met5", 1.00, 1470.16],
    ["met5", 2925.00, 1470.16],
    ["met5", 1.00, 1429.36],
    ["met5", 2925.00, 1429.36],
    ["met5", 1.00, 1388.56],
    ["met5", 2925.00, 1388.56],
    ["met5", 1.00, 1347.76],
    ["met5", 2925.00, 1347.76],
    ["met5", 1.00, 1306.96],
    ["met5", 2925.00, 1306.96],
    ["met5", 1.00, 1266.16],
    ["met5", 2925.00, 1266.16],
    ["met5", 1.00, 1225.36],
    ["met5", 2925.00, 1225.36],
    ["met5", 1.00, 1184.56],
    ["met5", 2925.00, 1184.56],
    ["met5", 1.00, 1143.76],
    ["met5", 2925.00, 1143.76],
    ["met5", 1.00, 1102.96],
    ["met5", 2925.00, 1102.96],
    ["met5", 1.00, 1062.16],
    ["met5", 2925.00, 1062.16],
    ["met5", 1.00, 1021.36],
    ["met5", 2925.00, 1021.36],
    ["met5", 1.00, 980.56],
    ["met5", 2925.00, 980.56],
    ["met5", 1.00, 939.76],
    ["met5", 2925.00, 939.76],
    ["met5", 1.00, 898.96],
    ["met5", 2925.00, 898.96],
    ["met5", 1.00, 858.16],
    ["met5", 2925.00, 858.16],
    ["met5", 1.00, 817.36],
    ["met5", 2925.00, 817.36],
    ["met5", 1.00, 776.56],
    ["met5", 2925.00, 776.56],
    ["met5", 1.00, 735.76],
    ["met5", 2925.00, 735.76],
    ["met5", 1.00, 694.96],
    ["met5", 2925.00, 694.96],
    ["met5", 1.00, 654.16],
    ["met5", 2925.00, 654.16],
    ["met5", 1.00, 613.36],
    ["met5", 2925.00, 613.36],
    ["met5", 1.00, 572.56],
    ["met5", 2925.00, 572.56],
    ["met5", 1.00, 531.76],
    ["met5", 2925.00, 531.76],
    ["met5", 1.00, 490.96],
    ["met5", 2925.00, 490.96],
    ["met5", 1.00, 450.16],
    ["met5", 2925.00, 450.16],
    ["met5", 1.00, 409.36],
    ["met5", 2925.00, 409.36],
    ["met5", 1.00, 368.56],
    ["met5", 2925.00, 368.56],
    ["met5", 1.00, 327.76],
    ["met5", 2925.00, 327.76],
    ["met5", 1.00, 286.96],
    ["met5", 2925.00, 286.96],
    ["met5", 1.00, 246.16],
    ["met5", 2925.00, 246.16],
    ["met5", 1.00, 205.36],
    ["met5", 2925.00, 205.36],
    ["met5", 1.00, 164.56],
    ["met5", 2925.00, 164.56],
    ["met5", 1.00, 123.76],
    ["met5", 2925.00, 123.76],
    ["met5", 1.00, 82.96],
    ["met5", 2925.00, 82.96],
    ["met5", 1.00, 42.16],
    ["met5", 2925.00, 42.16],
]

[[allow]]
what = "unread_input"
names = ["ing_tdata[10]", "ing_tdata[11]", "ing_tdata[12]", "ing_tdata[13]", "ing_tdata[14]", "ing_tdata[15]", "ing_tdata[48]", "ing_tdata[49]", "ing_tdata[50]", "ing_tdata[51]", "ing_tdata[52]", "ing_tdata[53]", "ing_tdata[54]", "ing_tdata[55]"]
reason = "Fields that the block does not act on: the reserved byte of the channel header (ignored on reception, RFC 4385), and bits 15:10 of the first payload word, which are the reserved flags of the fault management header and lie outside every field of the other messages."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[15]"]
reason = "The slave answers SEQ like NONSEQ and BUSY like IDLE, so only HTRANS[1] matters; no register or table field takes write-data bit 15."

[[crossing]]
scheme = "other"
from = ["init_done"]
to = ["u_bridge.core_live"]
reason = "The bridge samples the initialization flag in one register, so that an access open when the core reset falls gets ERROR from the next hclk edge on, as the bus needs. The register is the only one that samples the flag there, so every decision sees one value of it, and whatever it feeds (the bridge's registers and its two response ports) is sampled a full hclk period later, which gives a metastable state that period to settle. A rise of the flag is acted on only together with the two-flop synchronizer's output."

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_regs.ack", "init_done"]
reason = "The four-phase request and acknowledge of the AHB bridge, and the initialization flag, each cross through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_write", "u_bridge.req_wdata", "u_bridge.request_addr"]
reason = "The request's direction, address and write data are held stable from the request until the acknowledgement returns or the core abandons the request, and the core samples them only after its synchronized request rises. While hresetn is low the bridge loads none of them."

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "Read data and the response change only when an access ends in the core, which needs a new request after the acknowledgement has fallen, and the core reset clears neither, so they are stable whenever the bridge's synchronized acknowledgement is high. The bridge samples them only then."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "The core reset pin reaches only the reset synchronizer, and the synchronized core reset clears no hclk register."

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "AHB releases HRESETn synchronously to HCLK, so the bridge's registers take it without a synchronizer, and the first transfer after the release is accepted."

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "In scan shift test_mode routes the reset pin straight to every register, and the tester holds it inactive while shifting."

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["ing_*", "fwd_ready", "egr_tready", "ahb_*"]
reason = "In scan shift the tester holds the functional inputs static; only the scan ports and scan_en are timed in this mode."
