// ============================================================================
// mju_pkg.v - parameters shared by every level of the unit
// ============================================================================

package mju_pkg;

    // Compare lanes of each slice. Every level takes its LANES from here, so
    // that the hardened partitions and the top are built alike.
    localparam LANES = 4;

endpackage
