R20: the 800 MHz bank's port budgets against its four placed contexts
=====================================================================

R20 ran the bank budget check (``scripts/bank_contexts.tcl``) on the 800 MHz
grade's ECO'd assembly on 25 December 2026, at commit 07c46ea. It read the
final netlists and SPEF of ``dlc_bank_eco`` and ``dlc_top_eco`` from a
development build whose four 800 MHz final DEFs equal release 1.0.1's (the
sums of run R16). ``CHECK_GRADE`` was left at 800, so every context was
judged against the bank constraints' 800 MHz budgets::

  make check-contexts CHECKS_DIR=build/checks_eco_800 \
    CHECK_BANK_NETLIST=build/dlc_bank_eco/final.v CHECK_BANK_SPEF=build/dlc_bank_eco/final.spef \
    CHECK_TOP_NETLIST=build/dlc_top_eco/final.v CHECK_TOP_SPEF=build/dlc_top_eco/final.spef

For each budget, the context with the least margin: the latest arrival
against the setup budgets at SS, and the earliest against the hold budgets
at FF, counted from the mean clock arrival at each bank instance::

  contexts: u_bank_se  input           503.7 ps against  600.0 ps, margin   96.3 ps
  contexts: u_bank_ne  output          443.7 ps against  600.0 ps, margin  156.3 ps
  contexts: u_bank_ne  scan input      901.6 ps against  600.0 ps, margin -301.6 ps
  contexts: u_bank_nw  input hold       12.5 ps against  -25.0 ps, margin   37.5 ps
  contexts: u_bank_sw  output hold      11.2 ps against  -60.0 ps, margin   71.2 ps
  contexts: u_bank_se  scan input hold     21.4 ps against  -25.0 ps, margin   46.4 ps

The FF session passed. The SS session failed on the functional-mode scan
input of every instance, so the check failed:

=========  ===================================  ==========
Instance   Latest scan input at SS, worst pin   Budget
=========  ===================================  ==========
u_bank_sw  814.9 ps, ``scan_in[3]``             600 ps
u_bank_se  787.7 ps, ``scan_in[6]``             600 ps
u_bank_nw  867.1 ps, ``scan_in[5]``             600 ps
u_bank_ne  901.6 ps, ``scan_in[4]``             600 ps
=========  ===================================  ==========

The top's scan chains reach the bank's scan inputs late in the cycle, while
the bank's own constraints let them arrive at 600 ps. The bank's sign-off
therefore times its ``scan_in`` paths in functional mode up to 301.6 ps
earlier than they arrive in the assembly. Flat timing over both levels times
them with their real arrivals and closes (+35.7 ps worst setup at SS in
functional mode on the ECO'd assembly, runs R15 and R19), so the released
part is sound. Nothing was changed, because the 800 MHz grade stays as
released. The 900 MHz grade budgets its scan inputs at 800 ps (Plan, section
Speed grade 900 MHz).

Not run in R20: the frozen assembly, and shift mode, which the check leaves
out.
