# Endpoints taken as changed without comparison (scripts/eco_patch.py --force). SETTINGS_PENDING in a STATUS read
# differs only while the APB domain sees the core in reset with no settings pending, at the start of a STATUS read:
# a ten-bit address compare and five more conditions that random leaf values do not meet together.
u_ctrl.u_apb.apb_prdata[1]/D
