# Moissac-MGT resolver partition: port budgets, as the specification derives them from the top's
# wire lengths (Moissac-MGT specification, Partition port budgets). Both revisions' configurations include
# this file ahead of the locked limits.

[[timing.port]]
name = ["req_*"]
input_ns = [0.0, 0.17]

[[timing.port]]
name = ["level_*"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = ["link_live*"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["row_valid", "row_write", "row_address*", "row_half", "row_data*", "row_resolver*"]
input_ns = [0.0, 0.545]

[[timing.port]]
name = ["row_write_done", "row_read_valid", "row_read_data*"]
output_ns = [0.0, 0.505]

[[timing.port]]
name = ["mask_*"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.56]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.53]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
