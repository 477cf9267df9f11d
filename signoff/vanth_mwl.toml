include = "signoff/vanth_mwl.limits.toml"
design = "design.json"

[vars]
build = "build/vanth_mwl"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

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
from = ["u_apb_regs.request", "u_apb_regs.apb_down", "u_apb_regs.apb_echo", "u_apb_regs.ack", "u_apb_regs.core_down", "u_apb_regs.core_echo"]
reason = "toggle request and acknowledge of the control handshake, and each domain's reset state for the other, through mwl_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.transfer"]
reason = "the control set is held from its send until the acknowledge, and the core domain loads it only on a request toggle out of u_sync_request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_core"]
reason = "the snapshot is held until the next request, and the APB domain copies it through a clock gate opened only on an acknowledge toggle out of u_sync_ack"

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

[timing]
max_delay_ns = 10.0

[power]
mode = "func"
workload = "test=workload"
# feed points written by scripts/feed_points.py from build/vanth_mwl/pdn.odb
sources.VDD = [
  ["M7", 4.832, 14.075], ["M7", 4.832, 34.075], ["M7", 4.832, 54.075], ["M7", 4.832, 74.075],
  ["M7", 4.832, 94.075], ["M7", 4.832, 114.075], ["M7", 4.832, 134.075], ["M7", 4.832, 154.075],
  ["M7", 4.832, 174.075], ["M7", 4.832, 194.075], ["M7", 4.832, 214.075], ["M7", 15.632, 14.075],
  ["M7", 15.632, 34.075], ["M7", 15.632, 54.075], ["M7", 15.632, 74.075], ["M7", 15.632, 94.075],
  ["M7", 15.632, 114.075], ["M7", 15.632, 134.075], ["M7", 15.632, 154.075], ["M7", 15.632, 174.075],
  ["M7", 15.632, 194.075], ["M7", 15.632, 214.075], ["M7", 26.432, 14.075], ["M7", 26.432, 34.075],
  ["M7", 26.432, 54.075], ["M7", 26.432, 74.075], ["M7", 26.432, 94.075], ["M7", 26.432, 114.075],
  ["M7", 26.432, 134.075], ["M7", 26.432, 154.075], ["M7", 26.432, 174.075], ["M7", 26.432, 194.075],
  ["M7", 26.432, 214.075], ["M7", 37.232, 14.075], ["M7", 37.232, 34.075], ["M7", 37.232, 54.075],
  ["M7", 37.232, 74.075], ["M7", 37.232, 94.075], ["M7", 37.232, 114.075], ["M7", 37.232, 134.075],
  ["M7", 37.232, 154.075], ["M7", 37.232, 174.075], ["M7", 37.232, 194.075], ["M7", 37.232, 214.075],
  ["M7", 48.032, 14.075], ["M7", 48.032, 34.075], ["M7", 48.032, 54.075], ["M7", 48.032, 74.075],
  ["M7", 48.032, 94.075], ["M7", 48.032, 114.075], ["M7", 48.032, 134.075], ["M7", 48.032, 154.075],
  ["M7", 48.032, 174.075], ["M7", 48.032, 194.075], ["M7", 48.032, 214.075], ["M7", 58.832, 14.075],
  ["M7", 58.832, 34.075], ["M7", 58.832, 54.075], ["M7", 58.832, 74.075], ["M7", 58.832, 94.075],
  ["M7", 58.832, 114.075], ["M7", 58.832, 134.075], ["M7", 58.832, 154.075], ["M7", 58.832, 174.075],
  ["M7", 58.832, 194.075], ["M7", 58.832, 214.075], ["M7", 69.632, 14.075], ["M7", 69.632, 34.075],
  ["M7", 69.632, 54.075], ["M7", 69.632, 74.075], ["M7", 69.632, 94.075], ["M7", 69.632, 114.075],
  ["M7", 69.632, 134.075], ["M7", 69.632, 154.075], ["M7", 69.632, 174.075], ["M7", 69.632, 194.075],
  ["M7", 69.632, 214.075], ["M7", 80.432, 14.075], ["M7", 80.432, 34.075], ["M7", 80.432, 54.075],
  ["M7", 80.432, 74.075], ["M7", 80.432, 94.075], ["M7", 80.432, 114.075], ["M7", 80.432, 134.075],
  ["M7", 80.432, 154.075], ["M7", 80.432, 174.075], ["M7", 80.432, 194.075], ["M7", 80.432, 214.075],
  ["M7", 91.232, 14.075], ["M7", 91.232, 34.075], ["M7", 91.232, 54.075], ["M7", 91.232, 74.075],
  ["M7", 91.232, 94.075], ["M7", 91.232, 114.075], ["M7", 91.232, 134.075], ["M7", 91.232, 154.075],
  ["M7", 91.232, 174.075], ["M7", 91.232, 194.075], ["M7", 91.232, 214.075], ["M7", 102.032, 14.075],
  ["M7", 102.032, 34.075], ["M7", 102.032, 54.075], ["M7", 102.032, 74.075], ["M7", 102.032, 94.075],
  ["M7", 102.032, 114.075], ["M7", 102.032, 134.075], ["M7", 102.032, 154.075], ["M7", 102.032, 174.075],
  ["M7", 102.032, 194.075], ["M7", 102.032, 214.075], ["M7", 112.832, 14.075], ["M7", 112.832, 34.075],
  ["M7", 112.832, 54.075], ["M7", 112.832, 74.075], ["M7", 112.832, 94.075], ["M7", 112.832, 114.075],
  ["M7", 112.832, 134.075], ["M7", 112.832, 154.075], ["M7", 112.832, 174.075], ["M7", 112.832, 194.075],
  ["M7", 112.832, 214.075], ["M7", 123.632, 14.075], ["M7", 123.632, 34.075], ["M7", 123.632, 54.075],
  ["M7", 123.632, 74.075], ["M7", 123.632, 94.075], ["M7", 123.632, 114.075], ["M7", 123.632, 134.075],
  ["M7", 123.632, 154.075], ["M7", 123.632, 174.075], ["M7", 123.632, 194.075], ["M7", 123.632, 214.075],
  ["M7", 134.432, 14.075], ["M7", 134.432, 34.075], ["M7", 134.432, 54.075], ["M7", 134.432, 74.075],
  ["M7", 134.432, 94.075], ["M7", 134.432, 114.075], ["M7", 134.432, 134.075], ["M7", 134.432, 154.075],
  ["M7", 134.432, 174.075], ["M7", 134.432, 194.075], ["M7", 134.432, 214.075], ["M7", 145.232, 14.075],
  ["M7", 145.232, 34.075], ["M7", 145.232, 54.075], ["M7", 145.232, 74.075], ["M7", 145.232, 94.075],
  ["M7", 145.232, 114.075], ["M7", 145.232, 134.075], ["M7", 145.232, 154.075], ["M7", 145.232, 174.075],
  ["M7", 145.232, 194.075], ["M7", 145.232, 214.075], ["M7", 156.032, 14.075], ["M7", 156.032, 34.075],
  ["M7", 156.032, 54.075], ["M7", 156.032, 74.075], ["M7", 156.032, 94.075], ["M7", 156.032, 114.075],
  ["M7", 156.032, 134.075], ["M7", 156.032, 154.075], ["M7", 156.032, 174.075], ["M7", 156.032, 194.075],
  ["M7", 156.032, 214.075], ["M7", 166.832, 14.075], ["M7", 166.832, 34.075], ["M7", 166.832, 54.075],
  ["M7", 166.832, 74.075], ["M7", 166.832, 94.075], ["M7", 166.832, 114.075], ["M7", 166.832, 134.075],
  ["M7", 166.832, 154.075], ["M7", 166.832, 174.075], ["M7", 166.832, 194.075], ["M7", 166.832, 214.075],
  ["M7", 177.632, 14.075], ["M7", 177.632, 34.075], ["M7", 177.632, 54.075], ["M7", 177.632, 74.075],
  ["M7", 177.632, 94.075], ["M7", 177.632, 114.075], ["M7", 177.632, 134.075], ["M7", 177.632, 154.075],
  ["M7", 177.632, 174.075], ["M7", 177.632, 194.075], ["M7", 177.632, 214.075], ["M7", 188.432, 14.075],
  ["M7", 188.432, 34.075], ["M7", 188.432, 54.075], ["M7", 188.432, 74.075], ["M7", 188.432, 94.075],
  ["M7", 188.432, 114.075], ["M7", 188.432, 134.075], ["M7", 188.432, 154.075], ["M7", 188.432, 174.075],
  ["M7", 188.432, 194.075], ["M7", 188.432, 214.075],
]
sources.VSS = [
  ["M7", 4.16, 14.075], ["M7", 4.16, 34.075], ["M7", 4.16, 54.075], ["M7", 4.16, 74.075],
  ["M7", 4.16, 94.075], ["M7", 4.16, 114.075], ["M7", 4.16, 134.075], ["M7", 4.16, 154.075],
  ["M7", 4.16, 174.075], ["M7", 4.16, 194.075], ["M7", 4.16, 214.075], ["M7", 14.96, 14.075],
  ["M7", 14.96, 34.075], ["M7", 14.96, 54.075], ["M7", 14.96, 74.075], ["M7", 14.96, 94.075],
  ["M7", 14.96, 114.075], ["M7", 14.96, 134.075], ["M7", 14.96, 154.075], ["M7", 14.96, 174.075],
  ["M7", 14.96, 194.075], ["M7", 14.96, 214.075], ["M7", 25.76, 14.075], ["M7", 25.76, 34.075],
  ["M7", 25.76, 54.075], ["M7", 25.76, 74.075], ["M7", 25.76, 94.075], ["M7", 25.76, 114.075],
  ["M7", 25.76, 134.075], ["M7", 25.76, 154.075], ["M7", 25.76, 174.075], ["M7", 25.76, 194.075],
  ["M7", 25.76, 214.075], ["M7", 36.56, 14.075], ["M7", 36.56, 34.075], ["M7", 36.56, 54.075],
  ["M7", 36.56, 74.075], ["M7", 36.56, 94.075], ["M7", 36.56, 114.075], ["M7", 36.56, 134.075],
  ["M7", 36.56, 154.075], ["M7", 36.56, 174.075], ["M7", 36.56, 194.075], ["M7", 36.56, 214.075],
  ["M7", 47.36, 14.075], ["M7", 47.36, 34.075], ["M7", 47.36, 54.075], ["M7", 47.36, 74.075],
  ["M7", 47.36, 94.075], ["M7", 47.36, 114.075], ["M7", 47.36, 134.075], ["M7", 47.36, 154.075],
  ["M7", 47.36, 174.075], ["M7", 47.36, 194.075], ["M7", 47.36, 214.075], ["M7", 58.16, 14.075],
  ["M7", 58.16, 34.075], ["M7", 58.16, 54.075], ["M7", 58.16, 74.075], ["M7", 58.16, 94.075],
  ["M7", 58.16, 114.075], ["M7", 58.16, 134.075], ["M7", 58.16, 154.075], ["M7", 58.16, 174.075],
  ["M7", 58.16, 194.075], ["M7", 58.16, 214.075], ["M7", 68.96, 14.075], ["M7", 68.96, 34.075],
  ["M7", 68.96, 54.075], ["M7", 68.96, 74.075], ["M7", 68.96, 94.075], ["M7", 68.96, 114.075],
  ["M7", 68.96, 134.075], ["M7", 68.96, 154.075], ["M7", 68.96, 174.075], ["M7", 68.96, 194.075],
  ["M7", 68.96, 214.075], ["M7", 79.76, 14.075], ["M7", 79.76, 34.075], ["M7", 79.76, 54.075],
  ["M7", 79.76, 74.075], ["M7", 79.76, 94.075], ["M7", 79.76, 114.075], ["M7", 79.76, 134.075],
  ["M7", 79.76, 154.075], ["M7", 79.76, 174.075], ["M7", 79.76, 194.075], ["M7", 79.76, 214.075],
  ["M7", 90.56, 14.075], ["M7", 90.56, 34.075], ["M7", 90.56, 54.075], ["M7", 90.56, 74.075],
  ["M7", 90.56, 94.075], ["M7", 90.56, 114.075], ["M7", 90.56, 134.075], ["M7", 90.56, 154.075],
  ["M7", 90.56, 174.075], ["M7", 90.56, 194.075], ["M7", 90.56, 214.075], ["M7", 101.36, 14.075],
  ["M7", 101.36, 34.075], ["M7", 101.36, 54.075], ["M7", 101.36, 74.075], ["M7", 101.36, 94.075],
  ["M7", 101.36, 114.075], ["M7", 101.36, 134.075], ["M7", 101.36, 154.075], ["M7", 101.36, 174.075],
  ["M7", 101.36, 194.075], ["M7", 101.36, 214.075], ["M7", 112.16, 14.075], ["M7", 112.16, 34.075],
  ["M7", 112.16, 54.075], ["M7", 112.16, 74.075], ["M7", 112.16, 94.075], ["M7", 112.16, 114.075],
  ["M7", 112.16, 134.075], ["M7", 112.16, 154.075], ["M7", 112.16, 174.075], ["M7", 112.16, 194.075],
  ["M7", 112.16, 214.075], ["M7", 122.96, 14.075], ["M7", 122.96, 34.075], ["M7", 122.96, 54.075],
  ["M7", 122.96, 74.075], ["M7", 122.96, 94.075], ["M7", 122.96, 114.075], ["M7", 122.96, 134.075],
  ["M7", 122.96, 154.075], ["M7", 122.96, 174.075], ["M7", 122.96, 194.075], ["M7", 122.96, 214.075],
  ["M7", 133.76, 14.075], ["M7", 133.76, 34.075], ["M7", 133.76, 54.075], ["M7", 133.76, 74.075],
  ["M7", 133.76, 94.075], ["M7", 133.76, 114.075], ["M7", 133.76, 134.075], ["M7", 133.76, 154.075],
  ["M7", 133.76, 174.075], ["M7", 133.76, 194.075], ["M7", 133.76, 214.075], ["M7", 144.56, 14.075],
  ["M7", 144.56, 34.075], ["M7", 144.56, 54.075], ["M7", 144.56, 74.075], ["M7", 144.56, 94.075],
  ["M7", 144.56, 114.075], ["M7", 144.56, 134.075], ["M7", 144.56, 154.075], ["M7", 144.56, 174.075],
  ["M7", 144.56, 194.075], ["M7", 144.56, 214.075], ["M7", 155.36, 14.075], ["M7", 155.36, 34.075],
  ["M7", 155.36, 54.075], ["M7", 155.36, 74.075], ["M7", 155.36, 94.075], ["M7", 155.36, 114.075],
  ["M7", 155.36, 134.075], ["M7", 155.36, 154.075], ["M7", 155.36, 174.075], ["M7", 155.36, 194.075],
  ["M7", 155.36, 214.075], ["M7", 166.16, 14.075], ["M7", 166.16, 34.075], ["M7", 166.16, 54.075],
  ["M7", 166.16, 74.075], ["M7", 166.16, 94.075], ["M7", 166.16, 114.075], ["M7", 166.16, 134.075],
  ["M7", 166.16, 154.075], ["M7", 166.16, 174.075], ["M7", 166.16, 194.075], ["M7", 166.16, 214.075],
  ["M7", 176.96, 14.075], ["M7", 176.96, 34.075], ["M7", 176.96, 54.075], ["M7", 176.96, 74.075],
  ["M7", 176.96, 94.075], ["M7", 176.96, 114.075], ["M7", 176.96, 134.075], ["M7", 176.96, 154.075],
  ["M7", 176.96, 174.075], ["M7", 176.96, 194.075], ["M7", 176.96, 214.075], ["M7", 187.76, 14.075],
  ["M7", 187.76, 34.075], ["M7", 187.76, 54.075], ["M7", 187.76, 74.075], ["M7", 187.76, 94.075],
  ["M7", 187.76, 114.075], ["M7", 187.76, 134.075], ["M7", 187.76, 154.075], ["M7", 187.76, 174.075],
  ["M7", 187.76, 194.075], ["M7", 187.76, 214.075],
]

[[fault]]
name = "withdrawn_macro_in_netlist"
build = "sed -i '0,/^  fakeram_256x64 /s//  fakeram_256x128 /' build/vanth_mwl/synth.v"
command = "python3 scripts/check_no_256x128.py build/vanth_mwl/synth.v"
says = "instance fakeram_256x128"
needs = ["build/vanth_mwl/synth.v"]

[[fault]]
name = "withdrawn_macro_in_library"
build = "cp $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib build/vanth_mwl/lib/SS/"
command = "python3 scripts/check_no_256x128.py build/vanth_mwl/lib"
says = "Liberty cell fakeram_256x128"

[[fault]]
name = "slvt_heavy_netlist"
build = "sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /g' build/vanth_mwl/synth.v"
command = "python3 scripts/slvt_share.py build/vanth_mwl/synth.v"
says = "FAIL slvt_share"
needs = ["build/vanth_mwl/synth.v"]

[[fault]]
name = "floorplan_utilization"
build = "sed -i -E 's/^(CORE_UTILIZATION *[:?]?=).*/\\1 0.60/' flow/config.mk"
command = "python3 scripts/check_floorplan.py build/vanth_mwl/stitched.odb"
says = "FAIL  settings"
needs = ["build/vanth_mwl/stitched.odb"]

[[fault]]
name = "turned_macro"
build = "openroad -no_init -no_splash -exit tests/cases/turned_macro.tcl"
command = "python3 scripts/check_floorplan.py build/vanth_mwl/stitched.odb"
says = "FAIL  orientation"
needs = ["build/vanth_mwl/stitched.odb"]
