lassign $argv source target

# FF MODEL IN PLACE OF THE SS MODEL
# A session with several corners loaded gives views of the wrong corner, which the compare must catch
file copy -force [file join [file dirname $source] riverside_csi_ff.lib] $target
