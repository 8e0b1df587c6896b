# After global placement

# Lay the spare clusters in before the chains are stitched, so that the spare flops join the chains and the
# scan_en tree, and the detailed placer legalizes them with the design. Each script runs in a frame of its own.
foreach script {spare_cells.tcl scan_stitch.tcl} {
    apply {{path} {source $path}} [file join [file dirname [info script]] $script]
}
