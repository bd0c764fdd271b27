# ===========================================================================
# grade.mk : the 1.2 GHz grade's own rules
# ===========================================================================
# Included by flow/grade_1200/rules.mk with GRADE=1200: the scan inputs'
# false path and its proof, the tile's loop-stage tables and the
# before-and-after tables.
include flow/grade_1200/scan_in.mk flow/grade_1200/analysis.mk flow/grade_1200/compare.mk
GRADE_EXTRA_STEPS += step-grade-scan-in
