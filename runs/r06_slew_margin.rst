r06: slew margin on the scan enable tree
========================================

r05 left 21 SE pins of the staging capture registers at up to 0.3272 ns of
slew against the 0.32 ns limit at SS, in both modes, all on the scan enable
tree. Repair after the clock tree had covered the nets that case analysis
holds (``-case_ports``), but the repair on global routes had not, and the
extracted slews came out a few ps above the estimate.

The run gave the repair on global routes those nets too, with a 10% slew
margin, in the clock-tree stage as well. Global route still had no overflow
and setup and hold were met there (+81.7 ps at SS, hold +6.3 ps at FF), but
detailed routing ended with two markers, and the extraction of the ECO stage
refused the layout:

::

  [WARNING RCX-0572] Net _026977_ touches metal of another net.
  [WARNING RCX-0572] Net _049483_ touches metal of another net.
  [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The route stage did not stop on the two markers, which let the run reach the
ECO; that is a fault of the route stage. The change was taken back, so the
committed flow is that of r05, and the slew misses stay open. Not tried yet:
resizing the drivers of the 21 pins in the ECO stage on the r05 database,
where only those nets are routed again.
