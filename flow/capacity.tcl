# ============================================================
# capacity.tcl   global routing capacity by layer and macro
# ============================================================

foreach {layers adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layers $adjustment
}
