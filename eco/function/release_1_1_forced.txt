# Endpoints taken as changed without comparison (scripts/eco_patch.py --force), each with the registers whose
# outputs reach it through the changed logic. SETTINGS_PENDING in a STATUS read now includes the APB domain's view
# of the core reset, and differs only while that view is asserted with no settings pending, at the start of a
# STATUS read: a ten-bit address compare and five more conditions that random leaf values do not meet together.
u_ctrl.u_apb.apb_prdata[1]/D u_core_reset_pclk_sync.stage2
