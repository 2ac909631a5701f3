Run 47: the engineering-change stage with trunk passes (trial)
==============================================================

Run 47 ran ``flow/oregano_dfr/eco.tcl`` of commit 922997a as it stood before the partner passes
were added (trunk passes for the trunk nets that a round leaves without wires or whose pins it
changes; trunk cleaning passes after the first round and after the gate round) on run 43's
routed block (commit fc181a1's route stage, 9 markers, 61 nets over the antenna ratio), in a
copy of the flow on 4 threads (ECO_THREADS=4) beside run 45, 08:32 to 11:49. No finish,
hand-off or sign-off ran on it. The stage's summary is ``47_reports/eco.txt``.

- First round: the router stopped once at bank_l1[104]'s RESET_B without an access point
  (DRT-1231), as in run 43, and the net was routed again in the next session; 9 markers to 0.
- Cleaning passes on the routed block: 23 shapes on 8 nets to 0, 0 markers, kept;
  clock_trunk_clk alone refused (3 markers, as in run 46).
- Clock round: 25 rewired trunk nets routed in a trunk pass, 0 markers; skew at ss 0.676 to
  0.547 ns; 0 markers after the round.
- Diode round 1: the three trunk nets that took diodes (clock_hub_25_clk, clock_hub_22_clk,
  core_tap_33_clk) routed in a trunk pass, 0 markers; antenna nets 62 to 8, then 4, then 0
  after the gate round; every round 0 markers.
- Final cleaning passes: 12 shapes on 2 nets to 0, kept; clock_trunk_clk refused again.

Rules report on the stage's result (``47_reports/rules_trunk_nets.txt``): 928 trunk nets,
2 met1 or met2 shapes beyond pin access, both on clock_trunk_clk at clock_delay_10/A (run
43's final block: 205). Those are the two that run 46's partner passes cleared, with
clock_branch_38_clk routed again beside it; the whole stage with the partner passes has not
run yet.
