lassign $argv source target

# CAPTURE MODEL IN PLACE OF THE SHIFT MODEL
# The two test modes hold the scan enable at opposite values, so their models reach different registers from the
# chain and scan ports, which the compare must catch
file copy -force [string map {_shift_ _capture_} $source] $target
