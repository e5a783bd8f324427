# Clock-domain crossings and netlist structure of beam_selector

# Resets in the test modes
[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["rst_n", "presetn"]
reason = "In test mode every reset_sync passes its pin straight through, so the tester controls rst_n and presetn in shift and capture and holds them steady while it pulses the clocks. The shift mode leaves scan_en free, so it also sees the functional paths from the reset pins."

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP flip-flops directly, as IEEE 1149.1 allows, and is released asynchronously because a synchronizer would leave this TAP two states behind the others on the chain. With TMS held high at the release, each of these flip-flops has its reset value as next state in Test-Logic-Reset, so a release next to a TCK edge changes nothing."

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "rst_n and presetn assert at once and are released through reset_sync chains on clk and pclk."

# Synthesis merges core_reset into the first two stages of report_port_reset, so the
# core reset leaves from report_port_reset.second_stage in the netlist.
[[crossing]]
scheme = "synchroniser"
from = ["report_port_reset.second_stage", "apb_reset.last_stage"]
reason = "Each end of a cdc_handshake takes the far side's synchronized reset as a level through a reset_seen, two flip-flops of its own clock cleared by its own reset, so the far reset reaches every flip-flop of that end at one clock edge."

# Handshake request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["config_crossing.req", "config_crossing.ack", "status_crossing.req", "status_crossing.ack"]
reason = "Request and acknowledge levels of the four-phase handshakes that carry the configuration from pclk to clk and the status from clk to pclk, each through a two-flop sync_bit."

# Handshake data
[[crossing]]
scheme = "qualified"
from = ["config_crossing.hold", "status_crossing.hold"]
to = ["config_crossing.dst_data", "status_crossing.dst_data"]
reason = "The sender loads its hold register only while request and synchronized acknowledge are both low, and the receiver takes it only when the synchronized request is high and its acknowledge is low."

# BIST run and done
[[crossing]]
scheme = "synchroniser"
from = ["tap.bist_run", "bist.bist_done"]
reason = "The BIST run bit enters clk and the BIST done level enters tck, each through a two-flop sync_bit without reset."

# BIST status
[[crossing]]
scheme = "qualified"
from = ["bist.bist_pass", "bist.bist_fail", "bist.bist_fail_mask"]
to = ["tap.status_copy_q"]
reason = "Pass, fail and the failing-macro mask change only on the clk edges that set or clear done. The TAP copies them at the first tck edge that sees the synchronized done, and shows the copy only once that done has stayed high for two more edges, so a copy that overlapped a clear is never read."

# Reserved sample bits
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[240]", "s_axis_tdata[241]", "s_axis_tdata[242]", "s_axis_tdata[243]",
         "s_axis_tdata[244]", "s_axis_tdata[245]", "s_axis_tdata[246]", "s_axis_tdata[247]",
         "s_axis_tdata[248]", "s_axis_tdata[249]", "s_axis_tdata[250]", "s_axis_tdata[251]",
         "s_axis_tdata[252]", "s_axis_tdata[253]", "s_axis_tdata[254]", "s_axis_tdata[255]"]
reason = "Bits 255:240 of a sample beat carry no sample and are not read."

# Reserved CONFIG bits
[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
         "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
         "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
         "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
         "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]"]
reason = "CONFIG stores only WEIGHT in bits 3:0 and DEPTH in bits 10:8, and its other bits read zero."

# Zero fields of the report beat
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[25]", "m_axis_tdata[26]", "m_axis_tdata[27]", "m_axis_tdata[28]",
         "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]",
         "m_axis_tdata[38]", "m_axis_tdata[39]",
         "m_axis_tdata[43]", "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]",
         "m_axis_tdata[47]",
         "m_axis_tdata[54]", "m_axis_tdata[55]"]
reason = "Bits 31:25, 39:38, 47:43 and 55:54 of a report beat are zero by its format."

# Scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "The lockup latch between the clk and pclk flops of scan chain 15 holds the last clk flop's bit through the high phase of clk, so a pclk edge up to half a period late still shifts the right bit."
