#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# prove_saturation_mutant.sh    Proof that one bit of a lane's combine sum
#                               set to 1 at its negative saturation test
#                               changes no outcome of that test
# ----------------------------------------------------------------------------
#
# Usage: scripts/prove_saturation_mutant.sh BIT
#
# The lane's combine (rtl/peqt_lane.sv) saturates a 34-bit signed sum with
# 'total < -34'sd2147483648'. Sign-off's mutant 22 of the derivative's draw
# over all modules holds bit 4 of that sum at 1 in the comparison alone.
# For every 34-bit sum the solver is asked for one where the comparison of
# the sum and of the sum with bit BIT set differ.
#   exit 0  no such sum (the mutant changes no outcome of the comparison)
#   exit 1  such a sum exists, which is printed
#   exit 2  no answer, or the RTL line is not as this proof reads it
set -uo pipefail
cd "$(dirname "$0")/.."

bit=${1:?usage: $0 BIT}
case $bit in ''|*[!0-9]*) echo "saturation proof: BIT must be a number, not $bit"; exit 2 ;; esac
[ "$bit" -lt 34 ] || { echo "saturation proof: BIT must be below 34"; exit 2; }

# The proof reads the comparison as a 34-bit signed test against -2^31
if ! grep -q "^ *end else if (total < -34'sd2147483648) begin" rtl/peqt_lane.sv \
   || ! grep -q "^ *logic signed \[33:0\] total;" rtl/peqt_lane.sv; then
  echo "saturation proof: rtl/peqt_lane.sv no longer holds the 34-bit test 'total < -34'sd2147483648'"
  exit 2
fi
command -v z3 > /dev/null || { echo "saturation proof: no z3"; exit 2; }

answer=$(z3 -in -T:60 <<SMT 2>&1
(set-logic QF_BV)
(declare-const total (_ BitVec 34))
(define-fun bound () (_ BitVec 34) (bvneg ((_ zero_extend 2) #x80000000)))
(define-fun mutated () (_ BitVec 34) (bvor total (bvshl (_ bv1 34) (_ bv$bit 34))))
(assert (distinct (bvslt total bound) (bvslt mutated bound)))
(check-sat)
(get-value (total))
SMT
)
case $(printf '%s\n' "$answer" | head -1) in
  unsat) echo "saturation proof: bit $bit set changes no outcome of 'total < -2^31' (unsat)"; exit 0 ;;
  sat)   echo "saturation proof: bit $bit set changes the outcome, for example at $(printf '%s\n' "$answer" | sed -n 2p)"; exit 1 ;;
  *)     echo "saturation proof: no answer: $answer"; exit 2 ;;
esac
