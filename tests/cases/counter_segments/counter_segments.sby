[options]
mode prove
# The induction closes at depth 2. The base case runs to 24, so that it reaches the damaged copies' faults at
# step 17.
depth 24
timeout 600

[engines]
smtbmc yices

[script]
read_slang --std 1800-2017 ntb_counter.sv counter_segments.sv --top counter_segments
prep -top counter_segments

[files]
ntb_counter.sv rtl/ntb_counter.sv
counter_segments.sv tests/cases/counter_segments/counter_segments.sv
