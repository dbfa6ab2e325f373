.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

=========
Run table
=========

Every run that decided something is listed below, failed ones too. Timing is
at SS with 5% OCV, the 10% derate on typical-only macros and 30 ps setup
uncertainty, with placement parasitics and ideal clocks unless a later stage
is named. Hold is with ideal clocks. Overflow and DRC count are blank until
global and detailed routing run. Area is the standard-cell area without taps (n/r where the run did not
record it). The flow's own report leaves ``scan_en`` and ``test_mode`` free;
sign-off holds both at 0, so both cases are listed for the top.

==========  =====================  ==============  =========  ===========  =========  ========  =====  ===========  ==================
Level       Run                    Stage reached   WNS (ps)   TNS (ps)     Hold (ps)  Overflow  DRC    Area (um2)   Record
==========  =====================  ==============  =========  ===========  =========  ========  =====  ===========  ==================
sgw_lane    first placement        placement       -122.0     -3,986.5     +24.1                       4,612        lane_place.rst
sgw_lane    repair after global    placement       +16.2      0            +26.4                       4,618        lane_place.rst
sgw_lane    clock tree             clock tree      -104.7     -477.2       +0.2 FF                     n/r          lane_cts.rst
sgw_lane    global route           global route    -413.4     -205,827     -76.1 FF   9,937                n/r          lane_cts.rst
sgw         first placement        placement       -374.9     -31,943.6    +18.0                       n/r          top_place.rst
sgw         ports from registers   placement       -352.8     -22,381.7    +18.3                       8,853        top_place.rst
sgw         same, scan held at 0   placement       -107.3     -18,949      +18.3                       8,853        top_place.rst
sgw         repair on legal cells  placement       -95.8      -10,080      +18.3                       8,817        top_place.rst
sgw         same, scan held at 0   placement       +20.4      0            +18.3                       8,817        top_place.rst
==========  =====================  ==============  =========  ===========  =========  ========  =====  ===========  ==================
