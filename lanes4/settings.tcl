# Settings of the four-lane macro on top of flow/settings.tcl, which reads this file through FLOW_OVERRIDES.
# The outline, the macro places and the pin offsets follow from the synthesized area and the outline by the flow's own
# rules, so nothing here changes them.
set design riverside_csi
