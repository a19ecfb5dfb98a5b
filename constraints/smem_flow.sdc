# Implementation constraints: the functional set with the shift enable left
# free, so that the flow buffers its net and repairs hold on the shift paths.
# Sign-off times each mode with its own file.
source constraints/smem_func.sdc
unset_case_analysis [get_ports scan_en]
