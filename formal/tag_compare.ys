# DESIGN
read_slang --top tag_compare_miter rtl/txs_pkg.sv rtl/txs_tag_compare.sv formal/tag_compare_miter.sv
hierarchy -check -top tag_compare_miter
proc
flatten
opt_clean

# PROOF
# The proof covers every pair of tags. A time-out fails as a counterexample
# does.
sat -verify -prove differ 0 -set-def-inputs -show-inputs -timeout 60
