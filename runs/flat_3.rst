Flat timing 3: the whole hierarchy after the third route
========================================================

``make flat-timing hier-clock`` with ``FLAT_SLICE_DIR`` and ``FLAT_TOP_DIR`` pointed at copies of the
netlists and parasitics of `signoff_slice_3 <signoff_slice_3.rst>`_ and `signoff_top_4
<signoff_top_4.rst>`_, at four threads, with the SDC of commit 7151433. 2,206 of 658,224 drivers have no
parasitics.

The first pass could not run shift and capture: the 37 unread inputs (``cmd_data[36]`` and on, and 22 bits
of ``host_rd_rsp_data``), which the SDC gives a delay in every mode, were counted as unconstrained
endpoints there. The script now lists an input port that drives no pin apart, as it already did the
forwarded phase clock, and the second pass ran all eight sessions.

======== ====== ============= ============= ============ ============
Mode     Corner Setup WNS     Setup TNS     Hold WNS     Hold TNS
======== ====== ============= ============= ============ ============
func     SS     -56.8         -11,704.7     -7.0         -10.3
func     FF     +148.1        0             -19.4        -109.3
mbist    SS     -56.8         -11,704.7     -7.0         -10.3
mbist    FF     +148.1        0             -19.4        -109.3
shift    SS     -171.4        -171.4        -3.1         -3.1
shift    FF     +162.3        0             -22.2        -1,433.9
capture  SS     -193.6        -193.6        -32.7        -159.4
capture  FF     +149.3        0             -22.2        -1,504.7
======== ====== ============= ============= ============ ============

Figures are in ps. The worst paths::

    func SS     -56.8  host_rd_rsp_data[244] -> u_fetch.u_response.capture_line[244]$_DFF_P_/D
                -50.3  te1_req_valid -> u_xbar.port_entry[284]$_SDFFE_PP0P_/D
    func FF     -19.4  u_inval.cmd_cpl_tag[5]$_SDFFE_PP0P_/QN -> cmd_cpl_tag[5]   (hold)
    shift SS   -171.4  core_rst_n -> u_test.divider_start$_DFF_P_/D
    shift FF    -22.2  u_ring.configuration_request$_SDFFE_PP0P_/QN ->
                       u_ring.u_configuration_request_sync.stage[0]$_SDFF_PP0_/D   (hold)
    capture SS -193.6  core_rst_n -> u_test.divider_start$_DFF_P_/D
                -32.7  u_inval.cmd_cpl_tag[5]$_SDFFE_PP0P_/QN -> cmd_cpl_tag[5]   (hold)

The port paths read worse than in the top's own sign-off because the flat SDC takes the mean arrival of
``core_clk`` over the slices' registers too, about 50 ps later than the top's own. The misses in shift and
capture are those of signoff_top_4: the divider's start register against phase 0, and the functional
paths from the ring's branch into the core branch.

Against `flat_2 <flat_2.rst>`_ the shift enable's miss of -545.7 ps and the scan hops between branches are
gone, and func setup went from -77.5 to -56.8 ps.

The core clock through the hierarchy, at SS with the derates::

    Level           Sinks  Earliest ps    Latest ps      Mean ps
    top              9732        520.1        636.5        575.8
    u_slice0        11829        567.8        683.4        621.8
    u_slice3        11829        589.0        705.5        643.4
    u_slice4        11829        573.6        689.7        627.8
    HIER CLOCK FAIL: skew 171.1 ps (limit 100), insertion 705.5 ps (limit 595)

Both figures are better than in flat_2 (197.7 and 737.4 ps) and still over the limits.
`top_clock_1 <top_clock_1.rst>`_ shows where the insertion goes.
