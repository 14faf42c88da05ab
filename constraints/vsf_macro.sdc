# The macro's setup and hold times come from its typical view, so they carry
# the macro's 10% derate too. The timer scales a setup time by the late
# factor and a hold time by the early one, so both factors are 1.10.
# Sign-off and the hand-off views read this file after a mode's constraints.
# The flow does not, so that the released databases keep the constraints
# that they were laid out with; each meets these checks (run macro-1).
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_128x64]
