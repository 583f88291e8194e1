#!/bin/bash
set -u
turned=0
if [ "${1:-}" = "--turned-macro" ]; then
  turned=1
  shift
fi
level=${1:?usage: scripts/check_floorplan.sh [--turned-macro] LEVEL [DATABASE]}
database=${2:-build/$level/3_1_gplace.odb}
openroad="openroad -threads 4 -no_init -exit"

if [ ! -f "$database" ]; then
  echo "FAIL database    $database does not exist"
  exit 1
fi

if [ $turned -eq 0 ]; then
  LEVEL=$level DATABASE=$database $openroad scripts/check_floorplan.tcl
  exit $?
fi

# A copy of the database with its first macro mirrored must fail on the macros item.
mkdir -p build/floorplan
faulty=build/floorplan/${level}_turned.odb
script=build/floorplan/${level}_turn.tcl
cat > $script <<EOF
read_db $database
foreach inst [lsort -command {apply {{a b} {string compare [\$a getName] [\$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {[[\$inst getMaster] isBlock]} {
    set turned [dict get {R0 MY MY R0 MX R180 R180 MX} [\$inst getOrient]]
    puts "turning [\$inst getName] from [\$inst getOrient] to \$turned"
    set status [\$inst getPlacementStatus]
    set before [\$inst getBBox]
    set x [expr {[\$before xMin]}]
    set y [expr {[\$before yMin]}]
    \$inst setPlacementStatus PLACED
    \$inst setOrient \$turned
    lassign [\$inst getLocation] origin_x origin_y
    set after [\$inst getBBox]
    \$inst setLocation [expr {\$origin_x + \$x - [\$after xMin]}] [expr {\$origin_y + \$y - [\$after yMin]}]
    \$inst setPlacementStatus \$status
    break
  }
}
write_db $faulty
EOF
$openroad $script || exit 1
log=build/floorplan/${level}_turned.log
LEVEL=$level DATABASE=$faulty $openroad scripts/check_floorplan.tcl | tee $log
if grep -q "^FAIL macros" $log; then
  echo "the check failed on the turned macro, as it must"
  exit 0
fi
echo "the check missed the turned macro"
exit 1
