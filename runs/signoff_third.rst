Sign-off of the closing ECO (signoff-3)
=======================================

Run signoff-3 is ``signoff run signoff/sova.toml -j 12 --record`` (through
``make signoff``) on the final database of eco-2 (runs/eco_close.rst):
87,873 placed cells, filled after the ECO's new route. It took 28
minutes. The own scripts after it were stopped, since the verdict had
already decided against the ECO; their results on this database were
not read.

What the ECO mended, against signoff-2:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - setup, func, SS
     - -19.1 ps, 13 endpoints
     - -12.8 ps, 14 endpoints (``u_acs/decision_error[5]`` to
       ``u_branch/error[360]``)
   * - hold, func, FF
     - -7.0 ps, 9 endpoints
     - +4.0 ps
   * - clock slew at TT
     - 90.9 ps on 1 pin
     - 43.0 ps
   * - electrical slew
     - 22 pins at SS
     - none
   * - clock latency, skew
     - 354 ps, 63.4 ps
     - 354 ps, 52.0 ps

What it broke: the route. Sign-off's routing check counted 43,015
markers (31,395 M2 minimum-area, 5,871 M3 corner spacing, 990 M4 corner
spacing and others, over the whole die), the DRC deck 45,695 (42,009 of
them V1.M2.EN.2, enclosure of V1 by M2, which the stock blocks never
break), and LVS found 18 wires or vias of the database missing from the
GDS. The router itself had reported 0 violations at the end of eco-2.
The cause was not found in this session; the difference from the flow's
own route is that eco-2 routes in the same session that read Liberty,
extracted and repaired, after destroying every signal wire of a routed
database.

The flow therefore fills the detailed route without the ECO
(``CLOSING_ECO ?= 0``), which is signoff-2's database, and
runs/signoff.csv holds signoff-2's figures. The ECO stays in the
Makefile as ``CLOSING_ECO=1`` and in signoff/pending as an open item.
