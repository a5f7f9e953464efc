#!/usr/bin/env bash
set -euo pipefail

# The locale sets the sort order, and a digest must not change with the caller's shell.
export LC_ALL=C

# ARGUMENTS
name=$1
digest=$2/$1
shift 2
inputs=()
settings=()
outputs=()
while [ $# -gt 1 ] && [ "$1" != -- ]; do
  case $1 in
    -i) inputs+=("$2") ;;
    -s) settings+=("$2") ;;
    -o) outputs+=("$2") ;;
    *) echo "$name: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done
[ "${1:-}" = -- ] && [ $# -gt 1 ] || { echo "$name: no command after --" >&2; exit 2; }
shift

# MODE
# Under make -n, -t and -q make still runs the stage's line, since that line calls make. Nothing is then run
# or written but a prediction beside the digest, which the stages after it read in its place in the same
# dry run.
mode=run
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ $flags != -* && $flags == *[ntq]* ]]; then
  mode=dry
elif [ -n "${STAGE_ADOPT:-}" ]; then
  mode=adopt
fi

# DIGEST
hash_input() {
  local path=$1
  if [ $mode = dry ] && [ -f "$path.dry" ]; then
    path=$path.dry
  fi
  if [ -d "$path" ]; then
    (cd "$path" && find -L . -type f ! -path '*/__pycache__/*' -print0 | sort -z | xargs -0r sha256sum) | sha256sum
  elif [ -f "$path" ]; then
    sha256sum < "$path"
  else
    echo "$name: missing input $path" >&2
    return 1
  fi
}

manifest() {
  local line path sum
  while IFS= read -r line; do
    [ -z "$line" ] || echo "recipe $line"
  done <<< "${STAGE_RECIPE:-}"
  while IFS= read -r path; do
    [ -n "$path" ] || continue
    sum=$(hash_input "$path" | cut -c1-64) || return 1
    echo "input $sum $path"
  done < <(printf '%s\n' "${inputs[@]}" | sort -u)
  for line in "${settings[@]}"; do
    echo "setting $line"
  done
}

new=$(manifest)
missing=()
for output in "${outputs[@]}"; do
  [ -e "$output" ] || missing+=("$output")
done

if [ -f "$digest" ] && [ "$new" = "$(cat "$digest")" ] && [ ${#missing[@]} = 0 ]; then
  rm -f "$digest.dry"
  echo "$name: current"
  exit 0
fi

# REASONS
# A changed recipe is told by the words that it gained and lost, such as NUM_CORES=12.
if [ ! -f "$digest" ]; then
  echo "$name: no digest"
else
  { diff "$digest" <(printf '%s\n' "$new") || true; } | awk -v name="$name" '
    /^< recipe / { recipe = 1; for (i = 3; i <= NF; i++) was[$i] = 1; next }
    /^> recipe / { recipe = 1; for (i = 3; i <= NF; i++) now[$i] = 1; next }
    /^[<>] input / { print name ": changed input " $4; next }
    /^[<>] setting / { sub(/=.*/, "", $3); print name ": changed setting " $3 }
    END {
      if (!recipe) exit
      for (word in now) if (!(word in was)) gained = gained " " word
      for (word in was) if (!(word in now)) lost = lost " " word
      print name ": changed recipe" (gained == "" ? "" : ", now" gained) (lost == "" ? "" : ", was" lost)
    }' | sort -u
fi
for output in "${missing[@]}"; do
  echo "$name: missing $output"
done

# RUN
mkdir -p "$(dirname "$digest")"
case $mode in
  dry)
    printf '%s\n' "$new" > "$digest.dry"
    echo "$name: would run"
    exec "$@"
    ;;
  adopt)
    [ ${#missing[@]} = 0 ] || { echo "$name: not adopted, results missing" >&2; exit 1; }
    printf '%s\n' "$new" > "$digest"
    rm -f "$digest.dry"
    echo "$name: adopted"
    ;;
  run)
    rm -f "$digest" "$digest.dry"
    start=$(date +%s)
    echo "$name: running from $(date -u +%H:%M:%S)"
    "$@"
    for output in "${outputs[@]}"; do
      [ -e "$output" ] || { echo "$name: failed, no $output after the run" >&2; exit 1; }
    done
    printf '%s\n' "$new" > "$digest.tmp"
    mv "$digest.tmp" "$digest"
    echo "$name: done in $(( $(date +%s) - start )) s, at $(date -u +%H:%M:%S)"
    ;;
esac
