Flat timing 4: the whole hierarchy after the fifth route
=======================================================

``make flat-timing hier-clock THREADS=4`` with ``FLAT_SLICE_DIR`` and ``FLAT_TOP_DIR`` pointed at copies of
the netlists and parasitics of `signoff_slice_3 <signoff_slice_3.rst>`_ and `signoff_top_5
<signoff_top_5.rst>`_, with the SDC of commit a7ee748 (unchanged since). 2,207 of 658,623 drivers have no
parasitics. All eight sessions ran.

======== ====== ============= ============= ============ ============
Mode     Corner Setup WNS     Setup TNS     Hold WNS     Hold TNS
======== ====== ============= ============= ============ ============
func     SS     -27.8         -3,946.1      -7.9         -28.0
func     FF     +159.2        0             -17.5        -156.3
mbist    SS     -27.8         -3,946.1      -7.9         -28.0
mbist    FF     +159.2        0             -17.5        -156.3
shift    SS     +301.9        0             -0.3         -0.4
shift    FF     +650.8        0             -9.3         -61.5
capture  SS     +301.9        0             -10.4        -43.2
capture  FF     +650.8        0             -28.1        -291.0
======== ====== ============= ============= ============ ============

Figures are in ps. The worst paths::

    func SS     -27.8  host_rd_rsp_data[343] -> u_fetch.u_response.capture_high[87]$_DFF_P_/D
    func FF     -17.5  u_inval.cmd_cpl_status[1]$_SDFFE_PP0P_/QN -> cmd_cpl_status[1]   (hold)
    capture FF  -28.1  u_inval.cmd_cpl_status[1]$_SDFFE_PP0P_/QN -> cmd_cpl_status[1]   (hold)

Every remaining miss is on a port. The flat SDC takes each clock's mean arrival over the registers of the
whole hierarchy, which the slices move 40 to 50 ps later than the top's own, so host read inputs lose setup
and the completion outputs lose hold against the top's own sign-off, where both pass. The misses in shift
and capture of `flat_3 <flat_3.rst>`_ are gone: the divider's start register is now bounded as a release
(+1,257.7 ps at capture FF), and the ring's handshake paths into the core branch have their hold cells.

The core clock through the hierarchy, at SS with the derates::

    Level           Sinks  Earliest ps    Latest ps      Mean ps
    top              9732        517.2        638.8        579.6
    u_slice2        11829        586.3        703.9        641.3
    u_slice7        11829        570.4        685.7        624.2
    HIER CLOCK FAIL: skew 172.7 ps (limit 100), insertion 703.9 ps (limit 595)

Both figures are as in flat_3 (171.1 and 705.5 ps). This route did not touch the clock tree.
