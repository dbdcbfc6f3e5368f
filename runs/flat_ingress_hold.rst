Flat timing at the receive inputs: reading
==========================================

Flat timing of the routed top of flow commit fbef1f6 (``make flat``, both
netlists with their extractions) misses hold at FF in both modes, the
worst from the receive inputs into the top's ingress registers (-66.7 ps),
which sign-off's timing of the same layout, with the partitions as
macros, does not show.

What was read
-------------

- The worst ingress hold path of ``flat_func_ff.rpt`` of that run:
  ``rx1_data[0]`` to ``ingress[1].u_ingress.ingress_data[0]``, slack
  -45.0 ps. The input's minimum delay of 0 ps is taken from a clock
  network delay of 112.4 ps at the reference pin, and the ingress register
  captures at 220.4 ps, so the path starts 108 ps ahead of its capture
  clock.
- The top's constraints reference each receive input to
  ``at_mean_arrival clk_rx*``, the helper that sign-off supplies for port
  budgets: it takes the register nearest the mean clock arrival of every
  register of that clock, leaving out cells of hardened blocks. Flat
  timing runs in OpenSTA, where the helper finds no hardened block, so the
  mean takes in each partition's own receive registers as well as the top's
  35 ingress registers of that antenna; sign-off, reading the partitions as
  macros, averages the top's registers alone (its port skew check puts the
  ingress registers within 2.5 ps of their mean at SS and TT).
- The flat script reads the constraints before the wires, so the reference
  register is also chosen on arrivals without wire delay.

So flat timing's ingress budget is referenced to an earlier register than
sign-off's, and its hold misses at the ingress registers come from that
reference, not from the layout. The register that the flat run chose was
not printed, and no flat run with the top's own reference has been made.
The flat misses stay listed as they are until one is; the flat script is
unchanged.
