# Implementation constraints: the functional set with the shift enable left
# free, so that the flow buffers its net and repairs hold on the shift paths.
# Sign-off times each mode with its own file.
source constraints/smem_func.sdc
unset_case_analysis [get_ports scan_en]

# The shift enable is held at 0 in functional operation and switches only in
# shift mode at 100 MHz, so its paths are timed at the shift period here.
set_max_delay 10000 -from [get_ports scan_en]
