# Kowloon-SKB sign-off settings of every grade

# Modes, goals and every budget that follows the core period stand in each
# grade's own file, since included files add up.

# The kit's LEF has no antenna gate area on the inputs. The flow and sign-off
# read a copy that adds it, made at run time into build/.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# Ports that the specification gives no budget. Clocks, resets and test pins
# are driven and loaded like the others.
[[timing.port]]
name = "*clk*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "drstn_*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In shift mode the tester drives and reads every pin on scan_clk.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["u_ring*.u_slice*.u_sram/addr0*", "u_ring*.u_slice*.u_sram/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no sky130_fd_sc_hd driver reaches at ss_100C_1v60; the SDC holds them to 0.75 ns"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement; scan_out is tied to 0 in the RTL"

# synchronizers, core to domain
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd.request_q"]
reason = "stop request of each domain, a level that the core changes again only after the domain has settled"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.rptr_q"]
reason = "FIFO read pointer, a Johnson code that changes one bit per step"

# synchronizers, domain to core
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.wptr_q"]
reason = "FIFO write pointer, a Johnson code that changes one bit per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_stop*.count_gray_q"]
reason = "two-bit Gray count of the stop register's changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_stop*.activity_q"]
reason = "activity toggle, one change per free dclk edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap*.overflow_q"]
reason = "overflow toggle of each FIFO, one change for each dropped entry"

# data held across the crossing
[[crossing]]
scheme = "qualified"
from = ["u_fifo*.gen_entry*.entry_q"]
reason = "FIFO words, read only after the write pointer that covers them has passed its two synchronizer stages"

[[crossing]]
scheme = "other"
from = ["u_timestamp.gray_q"]
reason = "Gray copy of the count, sampled straight into each FIFO entry; one bit changes per count, and a preset, which changes many, is taken only while every domain is held stopped with its gate shut, so a sample is the old or the new count; the entry is read only after the write pointer has crossed two synchronizer stages, by which time any metastable bit has settled"

# asynchronous and static inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "drstn_*"]
modes = ["func"]
reason = "asynchronous resets; each domain samples them through its own synchronizers"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set once by the tester before functional or test operation"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "held at 0 in functional operation"

[power]
workload = "test=workload"

