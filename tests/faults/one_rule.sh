#!/bin/bash
# Manufacturability rule check judged on one rule's count, so that a fault planted under one rule
# can be shown while another rule still fails on the clean database.
# Usage: ODB=build/cashew_pol/7_eco.odb tests/faults/one_rule.sh RULE   (from the project root)
rule=$1
output=$(openroad -no_init -exit scripts/check_rules.tcl 2>&1)
echo "$output"

count=$(awk -v rule="$rule" '$1 == "rule" && $2 == rule && NF == 3 {print $3}' <<< "$output")
if ! [[ "$count" =~ ^[0-9]+$ ]]; then
    echo "RULE $rule FAIL: no count in the report"
    exit 1
fi
if grep -q '^error:' <<< "$output"; then
    echo "RULE $rule FAIL: the check reported an error"
    exit 1
fi
if [ "$count" -ne 0 ]; then
    echo "RULE $rule FAIL: $count violations"
    exit 1
fi
echo "RULE $rule PASS"
