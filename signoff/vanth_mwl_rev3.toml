include = "signoff/vanth_mwl.limits.toml"
design = "build/vanth_mwl_rev3/src/design.json"

[vars]
build = "build/vanth_mwl_rev3"

[files]
synth = "$build/synth.v"
odb = "$build/final_eco.odb"
gds = "$build/final_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through mwl_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode makes each reset synchronizer pass its port straight to the registers, and both resets are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.apb_down", "u_apb_regs.apb_echo", "u_apb_regs.ack", "u_apb_regs.core_down", "u_apb_regs.core_echo",
        "u_apb_regs.snap_request", "u_apb_regs.snap_ack"]
reason = "toggle request and acknowledge of the control handshake and of the snapshot handshake, and each domain's reset state for the other, through mwl_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.transfer"]
reason = "the control set is held from its send until the acknowledge, and the core domain loads it only on a request toggle out of u_sync_request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_core"]
reason = "the snapshot is held until the next request, and the APB domain copies it through a clock gate opened only on a snapshot acknowledge toggle out of u_sync_snap_ack"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement, so the scan ports and scan_en are wired only in the layout"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are word aligned and bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
         "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable register is wider than 16 bits (CORE_ENABLE)"

[[allow]]
what = "constant_output"
names = ["launch_data[66]", "launch_data[67]"]
reason = "the primitive base is an entry index that is a multiple of 4"

[[allow]]
what = "constant_output"
names = ["launch_data[91]", "launch_data[92]", "launch_data[93]", "launch_data[94]", "launch_data[95]"]
reason = "bits 95:91 of the launch word are zero"

[frozen]
start = "build/vanth_mwl/floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "layout revision 3 is a new layout of the patched RTL with release 1.1's flow, and keeps release 1.1's ports, pin shapes and order, and outline"

[timing]
max_delay_ns = 10.0

[power]
mode = "func"
workload = "test=workload"
# feed points written by scripts/feed_points.py from build/vanth_mwl/pdn.odb
sources.VDD = [
  ["M7", 4.832, 16.505], ["M7", 4.832, 36.505], ["M7", 4.832, 56.505], ["M7", 4.832, 76.505],
  ["M7", 4.832, 96.505], ["M7", 4.832, 116.505], ["M7", 4.832, 136.505], ["M7", 4.832, 156.505],
  ["M7", 4.832, 176.505], ["M7", 4.832, 196.505], ["M7", 4.832, 216.505], ["M7", 15.632, 16.505],
  ["M7", 15.632, 36.505], ["M7", 15.632, 56.505], ["M7", 15.632, 76.505], ["M7", 15.632, 96.505],
  ["M7", 15.632, 116.505], ["M7", 15.632, 136.505], ["M7", 15.632, 156.505], ["M7", 15.632, 176.505],
  ["M7", 15.632, 196.505], ["M7", 15.632, 216.505], ["M7", 26.432, 16.505], ["M7", 26.432, 36.505],
  ["M7", 26.432, 56.505], ["M7", 26.432, 76.505], ["M7", 26.432, 96.505], ["M7", 26.432, 116.505],
  ["M7", 26.432, 136.505], ["M7", 26.432, 156.505], ["M7", 26.432, 176.505], ["M7", 26.432, 196.505],
  ["M7", 26.432, 216.505], ["M7", 37.232, 16.505], ["M7", 37.232, 36.505], ["M7", 37.232, 56.505],
  ["M7", 37.232, 76.505], ["M7", 37.232, 96.505], ["M7", 37.232, 116.505], ["M7", 37.232, 136.505],
  ["M7", 37.232, 156.505], ["M7", 37.232, 176.505], ["M7", 37.232, 196.505], ["M7", 37.232, 216.505],
  ["M7", 48.032, 16.505], ["M7", 48.032, 36.505], ["M7", 48.032, 56.505], ["M7", 48.032, 76.505],
  ["M7", 48.032, 96.505], ["M7", 48.032, 116.505], ["M7", 48.032, 136.505], ["M7", 48.032, 156.505],
  ["M7", 48.032, 176.505], ["M7", 48.032, 196.505], ["M7", 48.032, 216.505], ["M7", 58.832, 16.505],
  ["M7", 58.832, 36.505], ["M7", 58.832, 56.505], ["M7", 58.832, 76.505], ["M7", 58.832, 96.505],
  ["M7", 58.832, 116.505], ["M7", 58.832, 136.505], ["M7", 58.832, 156.505], ["M7", 58.832, 176.505],
  ["M7", 58.832, 196.505], ["M7", 58.832, 216.505], ["M7", 69.632, 16.505], ["M7", 69.632, 36.505],
  ["M7", 69.632, 56.505], ["M7", 69.632, 76.505], ["M7", 69.632, 96.505], ["M7", 69.632, 116.505],
  ["M7", 69.632, 136.505], ["M7", 69.632, 156.505], ["M7", 69.632, 176.505], ["M7", 69.632, 196.505],
  ["M7", 69.632, 216.505], ["M7", 80.432, 16.505], ["M7", 80.432, 36.505], ["M7", 80.432, 56.505],
  ["M7", 80.432, 76.505], ["M7", 80.432, 96.505], ["M7", 80.432, 116.505], ["M7", 80.432, 136.505],
  ["M7", 80.432, 156.505], ["M7", 80.432, 176.505], ["M7", 80.432, 196.505], ["M7", 80.432, 216.505],
  ["M7", 91.232, 16.505], ["M7", 91.232, 36.505], ["M7", 91.232, 56.505], ["M7", 91.232, 76.505],
  ["M7", 91.232, 96.505], ["M7", 91.232, 116.505], ["M7", 91.232, 136.505], ["M7", 91.232, 156.505],
  ["M7", 91.232, 176.505], ["M7", 91.232, 196.505], ["M7", 91.232, 216.505], ["M7", 102.032, 16.505],
  ["M7", 102.032, 36.505], ["M7", 102.032, 56.505], ["M7", 102.032, 76.505], ["M7", 102.032, 96.505],
  ["M7", 102.032, 116.505], ["M7", 102.032, 136.505], ["M7", 102.032, 156.505], ["M7", 102.032, 176.505],
  ["M7", 102.032, 196.505], ["M7", 102.032, 216.505], ["M7", 112.832, 16.505], ["M7", 112.832, 36.505],
  ["M7", 112.832, 56.505], ["M7", 112.832, 76.505], ["M7", 112.832, 96.505], ["M7", 112.832, 116.505],
  ["M7", 112.832, 136.505], ["M7", 112.832, 156.505], ["M7", 112.832, 176.505], ["M7", 112.832, 196.505],
  ["M7", 112.832, 216.505], ["M7", 123.632, 16.505], ["M7", 123.632, 36.505], ["M7", 123.632, 56.505],
  ["M7", 123.632, 76.505], ["M7", 123.632, 96.505], ["M7", 123.632, 116.505], ["M7", 123.632, 136.505],
  ["M7", 123.632, 156.505], ["M7", 123.632, 176.505], ["M7", 123.632, 196.505], ["M7", 123.632, 216.505],
  ["M7", 134.432, 16.505], ["M7", 134.432, 36.505], ["M7", 134.432, 56.505], ["M7", 134.432, 76.505],
  ["M7", 134.432, 96.505], ["M7", 134.432, 116.505], ["M7", 134.432, 136.505], ["M7", 134.432, 156.505],
  ["M7", 134.432, 176.505], ["M7", 134.432, 196.505], ["M7", 134.432, 216.505], ["M7", 145.232, 16.505],
  ["M7", 145.232, 36.505], ["M7", 145.232, 56.505], ["M7", 145.232, 76.505], ["M7", 145.232, 96.505],
  ["M7", 145.232, 116.505], ["M7", 145.232, 136.505], ["M7", 145.232, 156.505], ["M7", 145.232, 176.505],
  ["M7", 145.232, 196.505], ["M7", 145.232, 216.505], ["M7", 156.032, 16.505], ["M7", 156.032, 36.505],
  ["M7", 156.032, 56.505], ["M7", 156.032, 76.505], ["M7", 156.032, 96.505], ["M7", 156.032, 116.505],
  ["M7", 156.032, 136.505], ["M7", 156.032, 156.505], ["M7", 156.032, 176.505], ["M7", 156.032, 196.505],
  ["M7", 156.032, 216.505], ["M7", 166.832, 16.505], ["M7", 166.832, 36.505], ["M7", 166.832, 56.505],
  ["M7", 166.832, 76.505], ["M7", 166.832, 96.505], ["M7", 166.832, 116.505], ["M7", 166.832, 136.505],
  ["M7", 166.832, 156.505], ["M7", 166.832, 176.505], ["M7", 166.832, 196.505], ["M7", 166.832, 216.505],
  ["M7", 177.632, 16.505], ["M7", 177.632, 36.505], ["M7", 177.632, 56.505], ["M7", 177.632, 76.505],
  ["M7", 177.632, 96.505], ["M7", 177.632, 116.505], ["M7", 177.632, 136.505], ["M7", 177.632, 156.505],
  ["M7", 177.632, 176.505], ["M7", 177.632, 196.505], ["M7", 177.632, 216.505], ["M7", 188.432, 16.505],
  ["M7", 188.432, 36.505], ["M7", 188.432, 56.505], ["M7", 188.432, 76.505], ["M7", 188.432, 96.505],
  ["M7", 188.432, 116.505], ["M7", 188.432, 136.505], ["M7", 188.432, 156.505], ["M7", 188.432, 176.505],
  ["M7", 188.432, 196.505], ["M7", 188.432, 216.505],
]
sources.VSS = [
  ["M7", 4.16, 16.505], ["M7", 4.16, 36.505], ["M7", 4.16, 56.505], ["M7", 4.16, 76.505],
  ["M7", 4.16, 96.505], ["M7", 4.16, 116.505], ["M7", 4.16, 136.505], ["M7", 4.16, 156.505],
  ["M7", 4.16, 176.505], ["M7", 4.16, 196.505], ["M7", 4.16, 216.505], ["M7", 14.96, 16.505],
  ["M7", 14.96, 36.505], ["M7", 14.96, 56.505], ["M7", 14.96, 76.505], ["M7", 14.96, 96.505],
  ["M7", 14.96, 116.505], ["M7", 14.96, 136.505], ["M7", 14.96, 156.505], ["M7", 14.96, 176.505],
  ["M7", 14.96, 196.505], ["M7", 14.96, 216.505], ["M7", 25.76, 16.505], ["M7", 25.76, 36.505],
  ["M7", 25.76, 56.505], ["M7", 25.76, 76.505], ["M7", 25.76, 96.505], ["M7", 25.76, 116.505],
  ["M7", 25.76, 136.505], ["M7", 25.76, 156.505], ["M7", 25.76, 176.505], ["M7", 25.76, 196.505],
  ["M7", 25.76, 216.505], ["M7", 36.56, 16.505], ["M7", 36.56, 36.505], ["M7", 36.56, 56.505],
  ["M7", 36.56, 76.505], ["M7", 36.56, 96.505], ["M7", 36.56, 116.505], ["M7", 36.56, 136.505],
  ["M7", 36.56, 156.505], ["M7", 36.56, 176.505], ["M7", 36.56, 196.505], ["M7", 36.56, 216.505],
  ["M7", 47.36, 16.505], ["M7", 47.36, 36.505], ["M7", 47.36, 56.505], ["M7", 47.36, 76.505],
  ["M7", 47.36, 96.505], ["M7", 47.36, 116.505], ["M7", 47.36, 136.505], ["M7", 47.36, 156.505],
  ["M7", 47.36, 176.505], ["M7", 47.36, 196.505], ["M7", 47.36, 216.505], ["M7", 58.16, 16.505],
  ["M7", 58.16, 36.505], ["M7", 58.16, 56.505], ["M7", 58.16, 76.505], ["M7", 58.16, 96.505],
  ["M7", 58.16, 116.505], ["M7", 58.16, 136.505], ["M7", 58.16, 156.505], ["M7", 58.16, 176.505],
  ["M7", 58.16, 196.505], ["M7", 58.16, 216.505], ["M7", 68.96, 16.505], ["M7", 68.96, 36.505],
  ["M7", 68.96, 56.505], ["M7", 68.96, 76.505], ["M7", 68.96, 96.505], ["M7", 68.96, 116.505],
  ["M7", 68.96, 136.505], ["M7", 68.96, 156.505], ["M7", 68.96, 176.505], ["M7", 68.96, 196.505],
  ["M7", 68.96, 216.505], ["M7", 79.76, 16.505], ["M7", 79.76, 36.505], ["M7", 79.76, 56.505],
  ["M7", 79.76, 76.505], ["M7", 79.76, 96.505], ["M7", 79.76, 116.505], ["M7", 79.76, 136.505],
  ["M7", 79.76, 156.505], ["M7", 79.76, 176.505], ["M7", 79.76, 196.505], ["M7", 79.76, 216.505],
  ["M7", 90.56, 16.505], ["M7", 90.56, 36.505], ["M7", 90.56, 56.505], ["M7", 90.56, 76.505],
  ["M7", 90.56, 96.505], ["M7", 90.56, 116.505], ["M7", 90.56, 136.505], ["M7", 90.56, 156.505],
  ["M7", 90.56, 176.505], ["M7", 90.56, 196.505], ["M7", 90.56, 216.505], ["M7", 101.36, 16.505],
  ["M7", 101.36, 36.505], ["M7", 101.36, 56.505], ["M7", 101.36, 76.505], ["M7", 101.36, 96.505],
  ["M7", 101.36, 116.505], ["M7", 101.36, 136.505], ["M7", 101.36, 156.505], ["M7", 101.36, 176.505],
  ["M7", 101.36, 196.505], ["M7", 101.36, 216.505], ["M7", 112.16, 16.505], ["M7", 112.16, 36.505],
  ["M7", 112.16, 56.505], ["M7", 112.16, 76.505], ["M7", 112.16, 96.505], ["M7", 112.16, 116.505],
  ["M7", 112.16, 136.505], ["M7", 112.16, 156.505], ["M7", 112.16, 176.505], ["M7", 112.16, 196.505],
  ["M7", 112.16, 216.505], ["M7", 122.96, 16.505], ["M7", 122.96, 36.505], ["M7", 122.96, 56.505],
  ["M7", 122.96, 76.505], ["M7", 122.96, 96.505], ["M7", 122.96, 116.505], ["M7", 122.96, 136.505],
  ["M7", 122.96, 156.505], ["M7", 122.96, 176.505], ["M7", 122.96, 196.505], ["M7", 122.96, 216.505],
  ["M7", 133.76, 16.505], ["M7", 133.76, 36.505], ["M7", 133.76, 56.505], ["M7", 133.76, 76.505],
  ["M7", 133.76, 96.505], ["M7", 133.76, 116.505], ["M7", 133.76, 136.505], ["M7", 133.76, 156.505],
  ["M7", 133.76, 176.505], ["M7", 133.76, 196.505], ["M7", 133.76, 216.505], ["M7", 144.56, 16.505],
  ["M7", 144.56, 36.505], ["M7", 144.56, 56.505], ["M7", 144.56, 76.505], ["M7", 144.56, 96.505],
  ["M7", 144.56, 116.505], ["M7", 144.56, 136.505], ["M7", 144.56, 156.505], ["M7", 144.56, 176.505],
  ["M7", 144.56, 196.505], ["M7", 144.56, 216.505], ["M7", 155.36, 16.505], ["M7", 155.36, 36.505],
  ["M7", 155.36, 56.505], ["M7", 155.36, 76.505], ["M7", 155.36, 96.505], ["M7", 155.36, 116.505],
  ["M7", 155.36, 136.505], ["M7", 155.36, 156.505], ["M7", 155.36, 176.505], ["M7", 155.36, 196.505],
  ["M7", 155.36, 216.505], ["M7", 166.16, 16.505], ["M7", 166.16, 36.505], ["M7", 166.16, 56.505],
  ["M7", 166.16, 76.505], ["M7", 166.16, 96.505], ["M7", 166.16, 116.505], ["M7", 166.16, 136.505],
  ["M7", 166.16, 156.505], ["M7", 166.16, 176.505], ["M7", 166.16, 196.505], ["M7", 166.16, 216.505],
  ["M7", 176.96, 16.505], ["M7", 176.96, 36.505], ["M7", 176.96, 56.505], ["M7", 176.96, 76.505],
  ["M7", 176.96, 96.505], ["M7", 176.96, 116.505], ["M7", 176.96, 136.505], ["M7", 176.96, 156.505],
  ["M7", 176.96, 176.505], ["M7", 176.96, 196.505], ["M7", 176.96, 216.505], ["M7", 187.76, 16.505],
  ["M7", 187.76, 36.505], ["M7", 187.76, 56.505], ["M7", 187.76, 76.505], ["M7", 187.76, 96.505],
  ["M7", 187.76, 116.505], ["M7", 187.76, 136.505], ["M7", 187.76, 156.505], ["M7", 187.76, 176.505],
  ["M7", 187.76, 196.505], ["M7", 187.76, 216.505],
]

[[fault]]
name = "withdrawn_macro_in_netlist"
build = "sed -i '0,/^  fakeram_256x64 /s//  fakeram_256x128 /' build/vanth_mwl_rev3/synth.v"
command = "python3 scripts/check_no_256x128.py build/vanth_mwl_rev3/synth.v"
says = "instance fakeram_256x128"
needs = ["build/vanth_mwl_rev3/synth.v"]

[[fault]]
name = "withdrawn_macro_in_library"
build = "cp $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib build/vanth_mwl_rev3/lib/SS/"
command = "python3 scripts/check_no_256x128.py build/vanth_mwl_rev3/lib"
says = "Liberty cell fakeram_256x128"

[[fault]]
name = "slvt_heavy_netlist"
build = "sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /g' build/vanth_mwl_rev3/synth.v"
command = "python3 scripts/slvt_share.py build/vanth_mwl_rev3/synth.v"
says = "FAIL slvt_share"
needs = ["build/vanth_mwl_rev3/synth.v"]

[[fault]]
name = "floorplan_utilization"
build = "sed -i -E 's/^(CORE_UTILIZATION *[:?]?=).*/\\1 0.60/' flow/config.mk"
command = "python3 scripts/check_floorplan.py build/vanth_mwl_rev3/stitched.odb --chains build/vanth_mwl_rev3/scan_chains.json"
says = "FAIL  settings"
needs = ["build/vanth_mwl_rev3/stitched.odb"]

[[fault]]
name = "turned_macro"
build = "STITCHED_DB=build/vanth_mwl_rev3/stitched.odb openroad -no_init -no_splash -exit tests/cases/turned_macro.tcl"
command = "python3 scripts/check_floorplan.py build/vanth_mwl_rev3/stitched.odb --chains build/vanth_mwl_rev3/scan_chains.json"
says = "FAIL  orientation"
needs = ["build/vanth_mwl_rev3/stitched.odb"]
