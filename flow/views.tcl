# ============================================================
# views.tcl   hand-off abstract, timing model and parasitics
# ============================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set corner $::env(VIEW_CORNER)
file mkdir $views $work

# ------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------

# One corner a session, because with both loaded the fast model takes the
# slow clock-to-output and hides hold at the next level.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
set libs [expr {$corner eq "SS" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach lib [concat $libs $::env(MACRO_LIB)] {
    read_liberty $lib
}

# ------------------------------------------------------------
# Routed design and parasitics
# ------------------------------------------------------------

read_def $::env(FINAL_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $views $::env(TOP)_$corner.spef]
read_spef [file join $views $::env(TOP)_$corner.spef]

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# The port driver of the constraints would be counted into every arc of the
# timing model, so the model is written from a copy without it.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_text [read $sdc_in]
close $sdc_in
set model_sdc [file join $work func_model_$corner.sdc]
set sdc_out [open $model_sdc w]
foreach line [split $sdc_text "\n"] {
    if {![string match "set_driving_cell*" $line]} {
        puts $sdc_out $line
    }
}
close $sdc_out

# The tree is built, so the clock is propagated and the model carries its
# insertion delay. Without this flag the model would see an ideal clock.
set ::clock_tree_built 1
read_sdc $model_sdc

# ------------------------------------------------------------
# Timing model and abstract
# ------------------------------------------------------------

write_timing_model -library_name $::env(TOP)_$corner [file join $views $::env(TOP)_$corner.lib]

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $::env(TOP).lef]
}

puts "views: $corner written"
