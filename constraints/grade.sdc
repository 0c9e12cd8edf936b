# SPEED GRADES
# clk_core runs at 125 MHz or 115 MHz in func and bist on the same layout.
# The sign-off sets RIM_GRADE in each configuration's modes, and make exports
# it to synthesis and layout, so a session without it stops here.
set rim_grade_periods [dict create 125 8.000 115 8.695]
if {![info exists ::env(RIM_GRADE)] || ![dict exists $rim_grade_periods $::env(RIM_GRADE)]} {
    error "constraints: RIM_GRADE must be one of [dict keys $rim_grade_periods]"
}
set rim_core_period [dict get $rim_grade_periods $::env(RIM_GRADE)]
