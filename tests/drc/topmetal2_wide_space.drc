# TopMetal2 wide-line space, the kit's rule TM2.bR
#
# Lines of TopMetal2 keep 5.0 um apart where one of them is wider than 5.0 um and the two run side by
# side for more than 50.0 um. The kit's deck of this machine measures the rule as a separation between
# the layer and its own wide part, in which each wide line stands beside its own copy and hides the line
# next to it, so it finds nothing between two wide lines 4 um apart. Here the space between any two
# lines of the layer is measured over such runs, and a pair is kept where one of its edges lies on a
# wide line. The rule leaves out inductor regions; the project draws no inductor.
#
# Sign-off runs this script as an own deck, with $input, $top_cell and $report set; make runs it the
# same way through KLayout in batch mode (make eco4-wide-space, eco4/checks.mk).

source($input, $top_cell)
report("TopMetal2 wide-line space", $report)
deep

topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
close = topmetal2.space(5.0.um, projection, projection_limits(50.0.um + 0.001.um, nil))
close.interacting(wide).output("TM2.bR", "TopMetal2 space of 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um")
