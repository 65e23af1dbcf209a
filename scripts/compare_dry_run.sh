#!/usr/bin/env bash
# Dry runs of make goals against another commit

set -u -o pipefail

usage="usage: scripts/compare_dry_run.sh COMMIT [GOAL...]"
if (( $# < 1 )); then
  echo "$usage"
  exit 2
fi
commit=$1
shift

# Goals of the base top and its sign-off
goals=("$@")
if (( ${#goals[@]} == 0 )); then
  goals=(top-views top-checks top-scan-shift top-xcheck flat-timing top-clock-gap handoff integration-test
    cell-classes signoff-top signoff-release-top signoff signoff-release checks xcheck-selftest
    handoff-sdc-selftest outline-selftest record-pictures)
fi

# Export the commit and the working tree side by side
# Each gets an empty build folder of its own, so that every goal prints its whole chain from RTL, and a hand-off
# folder per level, where the README rule writes while make expands its recipe.
work=$(mktemp -d /tmp/compare_dry_run.XXXXXX)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/before" "$work/after"
if ! git archive "$commit" | tar -x -C "$work/before"; then
  echo "compare_dry_run: FAIL cannot export $commit"
  exit 1
fi
git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -x -C "$work/after"
for tree in before after; do
  mkdir -p "$work/${tree}_build/handoff/xte_tile" "$work/${tree}_build/handoff/xte_top"
  ln -s "$work/${tree}_build" "$work/$tree/build"
done
echo "compare_dry_run: $commit ($(git rev-parse --short "$commit")) against the working tree"

# Print each goal's commands in both trees
# Absolute paths name the tree, so they are cut to the folder inside it. Make joins the continued lines of a
# recipe that comes from a macro, so the commands are compared with every continuation joined as well, and a goal
# whose text differs only there is counted apart.
status=0
layout=0
for goal in "${goals[@]}"; do
  for tree in before after; do
    (cd "$work/$tree" && env -u MAKEFLAGS -u MAKELEVEL make -n "$goal") > "$work/$tree.raw" 2>&1
    echo $? > "$work/$tree.status"
    sed "s#$work/$tree/##g" "$work/$tree.raw" > "$work/$tree.txt"
    perl -0pe 's/[ \t]*\\\n[ \t]*/ /g' "$work/$tree.txt" > "$work/$tree.joined"
  done
  before_status=$(cat "$work/before.status")
  after_status=$(cat "$work/after.status")
  commands=$(wc -l < "$work/after.joined")
  if (( before_status != 0 || after_status != 0 )); then
    echo "compare_dry_run: FAIL $goal, make -n exits $before_status before and $after_status after"
    tail -2 "$work/before.txt" "$work/after.txt"
    status=1
  elif ! diff -u "$work/before.joined" "$work/after.joined" > "$work/diff.txt"; then
    echo "compare_dry_run: FAIL $goal, $(grep -c '^-[^-]' "$work/diff.txt") commands before and" \
      "$(grep -c '^+[^+]' "$work/diff.txt") after differ"
    head -20 "$work/diff.txt"
    status=1
  elif ! cmp -s "$work/before.txt" "$work/after.txt"; then
    printf 'compare_dry_run: same  %-22s %5d commands, continuations joined in %d\n' "$goal" "$commands" \
      "$(diff "$work/before.txt" "$work/after.txt" | grep -c '\\$')"
    layout=$((layout + 1))
  else
    printf 'compare_dry_run: same  %-22s %5d commands, same text\n' "$goal" "$commands"
  fi
done

if (( status )); then
  echo "compare_dry_run: FAIL, the working tree prints other commands than $commit"
else
  echo "compare_dry_run: PASS, ${#goals[@]} goals print the same commands as at $commit, $layout of them with" \
    "continued lines joined"
fi
exit $status
