# =============================================================================
# line_end_rules.lef: line-end spacing of M2 and M3 as the kit's rules ask
# =============================================================================
#
# The technology LEF gives M2 and M3 an end-of-line spacing of 18 nm, only
# beside a parallel edge, and 31 nm between two line ends. The kit's rules
# ask 25 nm between a short edge (36 nm or less) and a long one (S.2), and
# 31 nm between two edges of 24 nm or less (S.4-5), whatever lies beside
# them, the ends of wires on adjacent tracks included. This rule asks 26 nm
# ahead of every line end, over 20 nm to each side (past the 18 nm gap to
# the next track), and 31 nm where the edge ahead faces it as a line end.
# The router reads the line end of the next track as a side, so 26 nm
# rather than 25 keeps two such ends 31.6 nm apart corner to corner (at 25
# nm, 30.8 nm was left at four places, run 150). The layout ECO reads this
# rule before it mends the routed design (flow/grade.mk).

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

LAYER M2
  TYPE ROUTING ;
  PROPERTY LEF58_SPACING "
  SPACING 0.026 ENDOFLINE 0.025 WITHIN 0.02 ENDTOEND 0.031 ;
  " ;
END M2

LAYER M3
  TYPE ROUTING ;
  PROPERTY LEF58_SPACING "
  SPACING 0.026 ENDOFLINE 0.025 WITHIN 0.02 ENDTOEND 0.031 ;
  " ;
END M3

END LIBRARY
