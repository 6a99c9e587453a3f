Placement at 16 states
======================

The first run through placement used the 16-state RTL with the branch
unit of the first cut, whose stage A held the tail's carry-save tree,
its carry-propagate add, the decision select, the error subtract and the
saturation in one cycle.

Placed timing at SS, from the stage's summary::

  worst_slack_ns -0.380
  tns_ns -81.198
  cells 136700
  cell_area_um2 16577.2

The worst paths run from the decision register of the ACS into the
branch unit's error register. A path of the earlier placement of the
same RTL shows where the time goes: 121 ps clock to output, then a
buffer tree of about 370 ps for the decision's fan-out, a select, and
the subtract and saturation, arriving at 1,368 ps against 1,111 ps
required::

  u_acs/decision[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)   121.46
  u_branch/_068440_/Y (BUFx2_ASAP7_75t_L)                  490.74
  u_branch/_078898_/Y (AOI21x1_ASAP7_75t_L)                635.69
  u_branch/error[646]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  1367.56

Two changes followed. The branch unit forms the tails one cycle earlier,
from the decision register and the survivors of the predecessors, and
keeps them in carry-save form, so stage A holds only the select, one
subtract and the saturation (specification, Trellis pipeline). The
trellis size went to 8 states for the cell count (see
:doc:`synthesis_size`), which also halves the decision fan-out.
