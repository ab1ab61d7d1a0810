# Budgets that the locked limits leave open, chosen in the timing note

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "apb_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "apb_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "credit_*"
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Functional budgets kept in shift mode

[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cmpl_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ldret_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "issue_*"
modes = ["shift"]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "retire_*"
modes = ["shift"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request*"]
reason = "request of the four-phase handshake from the APB domain, held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.acknowledge*", "u_reset.credit_reset_stage*"]
reason = "acknowledge of the handshake and the core reset status, both levels held for many APB cycles"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_write*", "u_apb.access_register*", "u_apb.access_wdata*"]
reason = "access fields held while the request is high, which the core takes only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_data*", "u_core_regs.access_error*"]
reason = "read data and the access outcome, held while the acknowledge is high, which the APB side takes only after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous, into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "APB reset pin, asynchronous, into its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test mode takes both synchronizers out of the reset path, and the tester holds the resets while it shifts"
