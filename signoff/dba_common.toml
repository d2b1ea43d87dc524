# Petrolina-DBA: what both grades, dba (1.06 GHz) and dba_1200 (1.2 GHz),
# share: the macros, scan, the netlist's allowances and the clock-domain
# crossings. Each grade's configuration includes its limits and this file.

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the 16 chains are stitched by location after global placement"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite HTRANS[0] tells SEQ from NONSEQ; this slave has no wait states or bursts of its own and treats both alike, so only HTRANS[1] is read"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the compute reset pin is asynchronous and enters a two-flop synchronizer, which stays out of the scan chains in both modes"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.apply_req*", "u_csr.snap_req*", "u_cfg.apply_ack*", "u_cfg.snap_ack*"]
reason = "four-phase request and acknowledge of APPLY and SNAPSHOT, each taken by a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_csr.hold_*", "u_cfg.snap_hold*"]
reason = "the held configuration and the counter snapshot stay still from the request until the acknowledge returns; the other side loads them on its synchronized request or acknowledge"
