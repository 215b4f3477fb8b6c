# memories, scan and crossings, the same for the base, its ECO revisions and the 143 MHz grade

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "u_regs.ack_q", "u_regs.request_q"]
reason = "core ready status to pclk, and the four-phase request and acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst.stage_q"]
reason = "core reset pin, asserted and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_rst.stage_q", "u_regs.u_sync_presetn.stage_q"]
reason = "APB reset pin, through the three-stage pclk reset synchronizer and the core's two-stage view of it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_kind_q", "u_regs.hold_address_q", "u_regs.hold_data_q"]
reason = "request kind, address and data are held while the request is high and loaded by the core after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ctrl_q", "u_regs.pid_period_q", "u_regs.g_filter[*].a_q", "u_regs.g_filter[*].b_q",
        "u_regs.streams_q", "u_regs.release_time_q", "u_regs.g_mandatory[*].entry_q"]
reason = "applied registers are held during an apply request and loaded at one clk edge after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_q"]
reason = "response data is held while the acknowledge is high and captured on pclk after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned; the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["tod_time[0]", "tod_time[1]", "tod_time[2]", "tod_time[3]", "tod_time[4]", "tod_time[5]", "tod_time[6]", "tod_time[7]", "tod_time[8]", "tod_time[9]", "tod_time[10]", "tod_time[11]", "tod_time[12]", "tod_time[13]", "tod_time[14]", "tod_time[15]"]
reason = "the 16 fraction bits of the nanosecond time are below the resolution of the PCR and interval measurements"
