# Formal proof script steps

# Read the mode (proof, or --fault), enter the proof's formal folder and make its work folder
proof_start() {
  proof_label=$1
  local folder=$2 work_folder=$3
  shift 3
  case "${1:-}" in
    "") mode=proof ;;
    --fault) mode=fault ;;
    *)
      echo "usage: $0 [--fault]" >&2
      exit 1
      ;;
  esac
  cd "$(dirname "$0")/../formal/$folder"
  work=../../build/$work_folder
  mkdir -p "$work"
  start=$SECONDS
  proof_require_tools
}

# Stop on a missing tool
proof_require_tools() {
  local tool
  for tool in sby yosys yosys-smtbmc yices-smt2 timeout awk; do
    if ! command -v "$tool" > /dev/null; then
      echo "$proof_label: $tool not found"
      echo "$proof_label: FAIL"
      exit 1
    fi
  done
}

# Write a copy of a source with one line replaced, or dropped where the replacement is empty, and its module
# renamed where a new name is given. The copy is refused unless each edited line occurs exactly once.
proof_copy_with_edit() {
  local source=$1 copy=$2 line=$3 replacement=$4 module=${5:-} renamed=${6:-}
  mkdir -p "$(dirname "$copy")"
  awk -v line="$line" -v replacement="$replacement" -v module="$module" -v renamed="$renamed" \
    -v label="$proof_label" '
    {
      text = $0
      sub(/^[ \t]+/, "", text)
      sub(/[ \t]+$/, "", text)
    }
    renamed != "" && text == "module " module {
      modules++
      print "module " renamed
      next
    }
    text == line {
      edits++
      match($0, /^[ \t]*/)
      if (replacement != "") {
        print substr($0, 1, RLENGTH) replacement
      }
      next
    }
    { print }
    END {
      if (edits != 1 || (renamed != "" && modules != 1)) {
        printf "%s: \"%s\" found %d times", label, line, edits > "/dev/stderr"
        if (renamed != "") {
          printf ", module line found %d times", modules > "/dev/stderr"
        }
        print ", expected once" > "/dev/stderr"
        exit 1
      }
    }
  ' "$source" > "$copy" || return 1
  diff "$source" "$copy" | sed 's/^/  /'
  return 0
}

# Run one sby task and count it against its expected end: pass, fail, or unproved (induction fails with no
# trace from reset). Where a module is named, a failure must come from one of its own assertions.
failures=0
proof_run() {
  local name=$1 expect=$2 sby_file=$3 task=${4:-} limit=${5:-600} checks=${6:-}
  local log="$work/$name.log"
  local begin=$SECONDS
  echo "$proof_label: running $name, expecting $expect"
  timeout --kill-after=10 "$limit" sby -f -d "$work/$name" "$sby_file" ${task:+"$task"} > "$log" 2>&1
  local status=$?
  grep -E "summary: +(failed assertion|reached cover|successful proof)|Assert failed|DONE \(" "$log" \
    | sed 's/^SBY *[0-9:]* *\[[^]]*\] */  /' | awk '!seen[$0]++'
  if [[ $status -eq 124 || $status -eq 137 ]]; then
    echo "$proof_label: $name timed out after $((SECONDS - begin)) s, see ${log#../../}"
    failures=$((failures + 1))
    return
  fi
  if [[ -n "$checks" ]] && ! grep -q "Assert failed in $checks:" "$log"; then
    echo "$proof_label: $name failed no check of $checks, see ${log#../../}"
    failures=$((failures + 1))
    return
  fi
  local done_line
  done_line=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" "$log" | tail -n 1)
  if [[ "$expect" == pass && "$done_line" == "DONE (PASS, rc=0)" ]]; then
    echo "$proof_label: $name PASS in $((SECONDS - begin)) s"
  elif [[ "$expect" == fail && "$done_line" == "DONE (FAIL, rc=2)" ]]; then
    echo "$proof_label: $name failed as expected in $((SECONDS - begin)) s"
  elif [[ "$expect" == unproved && "$done_line" == "DONE (UNKNOWN, rc=4)" ]] \
       && grep -q "returned FAIL for induction" "$log"; then
    echo "$proof_label: $name failed induction as expected in $((SECONDS - begin)) s"
  else
    echo "$proof_label: $name ended '${done_line:-without a result}', expected $expect, see ${log#../../}"
    failures=$((failures + 1))
  fi
}

# Count a failed run that did not fail on the named assertion
proof_expect_assertion() {
  local name=$1 assertion=$2
  if ! grep -qE "summary: +failed assertion $assertion " "$work/$name.log"; then
    echo "$proof_label: $name did not fail on $assertion"
    failures=$((failures + 1))
  fi
}

# End with the verdict of every run above
proof_finish() {
  if [[ $failures -ne 0 ]]; then
    echo "$proof_label: $failures of the runs went wrong, FAIL after $((SECONDS - start)) s"
    exit 1
  fi
  echo "$proof_label: PASS after $((SECONDS - start)) s"
}
