# Base revision only

# The base revision never sends CLEAN, so the upper bit of every response code is always 0
[[allow]]
what = "constant_output"
names = ["upd0_rsp_code[1]", "upd1_rsp_code[1]", "upd2_rsp_code[1]", "upd3_rsp_code[1]"]
reason = "the response codes ALLOCATED and CANCELLED both have bit 1 clear, and CLEAN exists in the final revision only"
