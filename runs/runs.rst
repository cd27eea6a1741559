Runs
====

===================  ==============  ========  ========  ==========  ========  =====  =====================
Run                  Stage reached   WNS (ps)  TNS (ps)  Hold        Overflow  DRC    Area
===================  ==============  ========  ========  ==========  ========  =====  =====================
r01_first_synthesis  netlist         +13 est.  0         not timed   n/a       n/a    9,368 µm² of cells
r02_first_placement  placed          +52.0     0         not judged  n/a       n/a    54.7% of 33,804 µm²
===================  ==============  ========  ========  ==========  ========  =====  =====================
