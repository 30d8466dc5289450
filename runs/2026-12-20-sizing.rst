Array size from the first synthesis
===================================

``NUM_UNITS`` sets most of the area, and the plan accepts four to six units. We
synthesized the full design at the slow corner with four units and took the cost of
each further unit from a synthesis of one ``cmac`` alone, both at 1.0 GHz.

================================  ========  ==========  ===================
figure                            cells     area (um2)  source
================================  ========  ==========  ===================
full design, four units           62,808    8,846       ``make synth``
one ``cmac`` unit                 7,429     1,036       unit synthesis
``cmac_array``, four units        33,905    4,663       unit synthesis
``cmac_array``, six units         47,798    6,607       unit synthesis
================================  ========  ==========  ===================

With five units the design would come to about 70,000 cells and with six to about
77,000. Four units come nearest the specification's estimate of 50,000 instances, so
``NUM_UNITS`` stays at 4. The standard-cell area is above the plan's 7,000 um2
estimate, which is why the floorplan's core is 240 x 118 um and not 216 x 108 um.

Four units meet the update time. The solver's unit bench measured 85,637 cycles
from the first captured strobe to the last tap written (capture 4,182, passes
74,610, factorization and substitutions 6,845), and the workload run of the
top-level testbench measured ``update_cycles`` 87,500 at the ports, against the
110,000 allowed. Five and six units would take the solver's figure to 73,914 and
62,147 cycles.
