# ------------------------------------------------------------------------------
# rbe.toml    Sign-off configuration of the rbe macro
# ------------------------------------------------------------------------------

include = "signoff/rbe.limits.toml"
design  = "design.json"

# A frozen copy of a layout can be judged with -D layout=FOLDER
[vars]
layout = "build/rbe"

[files]
synth = "$layout/synth/rbe.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rbe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rbe_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "outside resets, asserted asynchronously and released through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.cfg_req*", "u_apb.id_req*", "u_apb.status_ack*",
          "u_apb.cfg_ack*", "u_apb.id_ack*", "u_apb.id_fetch*", "u_apb.status_req*"]
reason = "request and acknowledge of the configuration, ID and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.cfg_hold*", "u_apb.id_hold*", "u_apb.status_hold*"]
reason = "data held while its request is synchronized"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Feed points on the M9 straps at about 50 um in x and y, the bump array over
# the column. VDD straps lie at x = 7.74 + 6k um and VSS straps at 4.74 + 6k um
# in this floorplan; the points move with the core size.
[power]
sources.VDD = [
    ["M9",   7.74,   5.00], ["M9",   7.74,  55.00], ["M9",   7.74, 105.00], ["M9",   7.74, 155.00],
    ["M9",  55.74,   5.00], ["M9",  55.74,  55.00], ["M9",  55.74, 105.00], ["M9",  55.74, 155.00],
    ["M9", 103.74,   5.00], ["M9", 103.74,  55.00], ["M9", 103.74, 105.00], ["M9", 103.74, 155.00],
    ["M9", 151.74,   5.00], ["M9", 151.74,  55.00], ["M9", 151.74, 105.00], ["M9", 151.74, 155.00],
    ["M9", 199.74,   5.00], ["M9", 199.74,  55.00], ["M9", 199.74, 105.00], ["M9", 199.74, 155.00],
]
sources.VSS = [
    ["M9",  28.74,  30.00], ["M9",  28.74,  80.00], ["M9",  28.74, 130.00], ["M9",  76.74,  30.00],
    ["M9",  76.74,  80.00], ["M9",  76.74, 130.00], ["M9", 124.74,  30.00], ["M9", 124.74,  80.00],
    ["M9", 124.74, 130.00], ["M9", 172.74,  30.00], ["M9", 172.74,  80.00], ["M9", 172.74, 130.00],
    ["M9", 220.74,  30.00], ["M9", 220.74,  80.00], ["M9", 220.74, 130.00],
]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pwdata[7]", "pwdata[15]"]
reason = "registers are word aligned, so paddr[1:0] is ignored, and bits 7 and 15 of every register are unused"
