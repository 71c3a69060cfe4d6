.. ===========================================================================
.. r05_top_place.rst : top level with the partitions as blocks
.. ===========================================================================

=================================
r05: Top level placed with blocks
=================================

The top was placed with the four bank and the drain abstracts written from
r03 and r04 (``make accb_top-place``).

.. image:: pictures/r05_top_place.png

The outline is 248.4 x 397.44 um (height over width 1.6), with the keep-out
in the north-east corner. Lines from the report::

  worst slack max -590.7
  scan_out[9] (output)     344.7  935.4  -590.7 (VIOLATED)
  u_bank3/scan_in[24] (accb_bank)  666.9  791.4  -124.5 (VIOLATED)
  fold_hold$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  838.3  907.9  -69.6 (VIOLATED)

The worst paths are scan ports and partition scan inputs, which the
functional SDC times at the core period although they carry data only in
shift mode. The worst functional paths, -69.6 ps, end at the fold request
and hold registers of the tile sequencer, from the banks' ``fold_done``
across the stack. Both are open: the scan ports need their shift-only
constraint with a written reason, and the fold handshake a register on the
top side of the long wire. The reset-gated ready outputs meet their 445 ps
budget with 45 ps to spare.
