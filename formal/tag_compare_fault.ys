# DESIGN
read_slang --top tag_compare_miter rtl/txs_pkg.sv rtl/txs_tag_compare.sv formal/tag_compare_miter.sv
hierarchy -check -top tag_compare_miter
proc
flatten
opt_clean

# FAULT
# Bit 4 of the propagate run stuck at 1 makes the low group propagate when a
# and b differ only in bits 0 to 4 with a above b.
cd tag_compare_miter
connect -set u_compare.propagate_run[4] 1'b1
cd ..

# PROOF
# The proof must find a counterexample here. A proof that holds, or runs out
# of time, stops the script with an error.
sat -falsify -prove differ 0 -set-def-inputs -show-inputs -timeout 60
