# NOTCH OBSTRUCTIONS
# The die is the rectilinear outline itself, and the database blocks the notch on every layer
# with obstructions that it reserves for itself. The flow's final report deletes every routing
# obstruction before it writes the DEF, and stops on the first reserved one (ODB-1111). Deletion
# skips the reserved ones here; the notch stays blocked in the DEF.
if {[info commands ::project_destroy_obstruction] eq ""} {
    rename ::odb::dbObstruction_destroy ::project_destroy_obstruction
    proc ::odb::dbObstruction_destroy {obstruction} {
        if {[$obstruction isSystemReserved]} {
            return
        }
        ::project_destroy_obstruction $obstruction
    }
}
