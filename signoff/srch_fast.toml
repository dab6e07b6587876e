# Sign-off configuration of the searcher at the fast grade, clk_srch at 1.2288 GHz
# Its design description and functional constraints are the base grade's at 813.8 ps
# (constraints/fast_grade.py), and its power goals are in its limits.
include = ["signoff/srch_fast.limits.toml", "signoff/srch_common.toml"]
design = "design_fast.json"
patience = 3

[vars]
func_sdc = "constraints/func_fast.sdc"
