# =============================================================================
# srl.toml : sign-off configuration of srl
# =============================================================================

include = "signoff/srl.limits.toml"
design  = "design.json"

# A flat block of about 50,000 cells and 20 RAMs: the gate simulation of the
# routed netlist and the decks on its GDS get three times the stock time-outs
patience = 3

# aclk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "aclk"]]

# -----------------------------------------------------------------------------
# Files from the flow
# -----------------------------------------------------------------------------

# The flow's variant, base unless a run names another (-D variant=NAME)
[vars]
variant = "base"

# synth is the synthesized netlist with the widened memories' flip-flops
# under their RTL names (flow/flow.mk, scripts/register_names.py)
[files]
synth = "build/flow/results/asap7/srl/$variant/1_3_names.v"
odb   = "build/flow/results/asap7/srl/$variant/6_final.odb"
gds   = "build/flow/results/asap7/srl/$variant/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/srl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srl_shift.sdc"]

# -----------------------------------------------------------------------------
# RAM macros and their models
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/ram/srl_ram_fault.sv", "tb/ram/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/ram/srl_ram_fault.sv", "tb/ram/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Netlist structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers only OKAY (0) or SLVERR (2), so the low bit of each AXI4-Lite response is always 0"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
ports  = ["scan_en"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "scan_en reaches the clock gates in the RTL; the flow also wires it to the scan enable of every flop"

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "the scan ports stand unused in the RTL, with scan_out tied low; the flow stitches the 20 chains between them after global placement"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# make signoff builds the views from the final layout before the run, and
# the committed views must equal them (make views-commit renews them)
[[rebuilt]]
committed = "views/srl.lef"
built     = "build/views/srl.lef"

[[rebuilt]]
committed = "views/srl_pin_order.txt"
built     = "build/views/srl_pin_order.txt"

[[rebuilt]]
committed = "views/srl_*.lib"
built     = "build/views/srl_*.lib"

[[rebuilt]]
committed = "views/srl_*.sdc"
built     = "build/views/srl_*.sdc"

[[rebuilt]]
committed = "doc/pin_order.inc"
built     = "build/views/pin_order.inc"
