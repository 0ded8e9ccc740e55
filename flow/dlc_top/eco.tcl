# Top ECO settings

# The top takes the ECO'd bank through its unchanged abstract, so nothing at
# the top is placed anew; flat timing is rerun over both levels.
set eco_bank_views {dlc_bank.lef dlc_bank_slow.lib dlc_bank_fast.lib}
set eco_rerun_flat_timing 1
