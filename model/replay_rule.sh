#!/bin/sh
# Check one scope with a rule turned off and judge the result.
#   replay_rule.sh needed|unneeded MODEL.m OUT_DIR NAME [CONSTANT=VALUE ...]
# A needed rule must give a counterexample when it is off. An unneeded one
# must not, so that the list of unneeded rules is kept true.

expect=$1
shift
name=$3
"$(dirname "$0")/run_scope.sh" "$@"
result=$?

case "$expect:$result" in
needed:1)
  echo "$name: counterexample found, as required" ;;
needed:0)
  echo "$name: NO COUNTEREXAMPLE with the rule off"; exit 1 ;;
unneeded:0)
  echo "$name: no counterexample, the rule is not needed for the checked outcome" ;;
unneeded:1)
  echo "$name: counterexample found, the rule is needed after all"; exit 1 ;;
*)
  echo "$name: the check did not run"; exit 1 ;;
esac
