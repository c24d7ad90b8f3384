# ----------------------------------------------------------------------------
# mix_slice_views.sdc : slice constraints for writing its timing views
# ----------------------------------------------------------------------------

set slice_views 1
source [file join [file dirname [info script]] mix_slice.sdc]
unset slice_views
