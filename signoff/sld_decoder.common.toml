[[mode]]
name = "func"
sdc = ["flow/sdc/sld_decoder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sld_decoder_shift.sdc"]

# the flow reads copies of the views with the address slew limit removed and antenna gate areas added
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["u_window.u_*_row.u_pair*_lane*.u_macro/addr0*", "u_window.u_*_row.u_pair*_lane*.u_macro/addr1*", "u_window.u_*_row.u_pair*_lane*.u_macro/wmask0*"]
reason = "the macro's typical-only view limits address and mask slew to 0.04 ns, below the fastest edge of any cell at the slow corner; the SDC's maximum transition holds these pins instead"

# scan ports in functional operation, which the specification leaves untimed; the SDC holds them to the budgets of the
# functional ports of their chain's clock
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.6]

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset ports bypass the synchronizers, and the tester holds them inactive while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-stage synchronizer of its own domain"

# handshake between the ring and the pixel domain
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request*", "u_ring.shadow_valid*"]
reason = "request and shadow valid are levels of the four-phase transfer, each sampled by its own two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge*", "u_config.reload*", "u_config.pixel_status*", "u_config.error_count_gray*"]
reason = "acknowledge and reload are levels of the transfer, the status bits cross one synchronizer each, and the error count crosses as a Gray code that moves one step at a time; rst_n clears the count at once, so a capture in the three ring cycles after rst_n falls can read any count"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow[*"]
reason = "the shadow is held while the request is high, and the pending register loads it only on the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "clock gates take scan_en at synthesis, scan flops replace the flops after the power grid, and the eight chains are stitched by location after global placement; the gates are cloned for each clock tap when the tree is built"
