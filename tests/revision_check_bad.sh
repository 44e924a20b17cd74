#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/revision_check
def=${CHECK_DEF:-build/spare/layout/final.def}
revision=${REVISION:-0x03}
lef_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef
rm -rf "$bad_dir"
mkdir -p "$bad_dir"
[ -s "$def" ] || { echo "no $def"; exit 1; }

check() {
  python3 scripts/revision_check.py --def "$1" --lef "$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef" \
    --lef "$lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef" --revision "$2" > "$3" 2>&1
}

# Drops every connection and the component of DROP, then moves the connection MOVED onto the net that holds
# ANCHOR. Names are read from the environment, because awk -v would take their backslashes as escapes.
edit() {
  DROP=$1 MOVED=$2 ANCHOR=$3 awk '
    function cut(line, text,   at) {
      at = index(line, text)
      return at ? substr(line, 1, at - 1) substr(line, at + length(text) + 1) : line
    }
    BEGIN { drop = ENVIRON["DROP"]; moved = ENVIRON["MOVED"]; anchor = ENVIRON["ANCHOR"] }
    FNR == 1 { pass++ }
    pass == 1 {
      if ($1 == "-") net = $2
      if (index($0, anchor)) target = net
      next
    }
    $1 == "COMPONENTS" && drop != "" { $2 = $2 - 1 }
    $1 == "-" && $2 == drop { next }
    {
      while (drop != "" && (at = index($0, "( " drop " ")) > 0) {
        rest = substr($0, at)
        $0 = substr($0, 1, at - 1) substr(rest, index(rest, ")") + 2)
      }
      $0 = cut($0, moved)
    }
    $1 == "-" && $2 == target {
      at = index($0 " ", "- " target " ") + length(target) + 3
      $0 = substr($0, 1, at - 1) moved " " substr($0, at)
      placed = 1
    }
    { print }
    END { if (target == "" || !placed) exit 1 }
  ' "$def" "$def"
}

check "$def" "$revision" "$bad_dir/good.log"
status=$?
grep -E '^(fault|CHECK)' "$bad_dir/good.log"
[ $status -eq 0 ] || { echo "the good layout fails, so the faults below would prove nothing"; exit 1; }

# FOLDED BIT
# Bit 1 loses its leg, and its register takes the old data net that the leg read on A1.
register=$(grep -o '( u_regfile\.rsp_read_data\\\[1\\\][^ ]* D )' "$def" | head -n 1)
[ -n "$register" ] || { echo "no data input of response bit 1"; exit 1; }
leg=u_regfile.u_revision.leg1
edit "$leg" "$register" "( $leg A1 )" > "$bad_dir/folded.def" || { echo "bit 1 was not folded"; exit 1; }
check "$bad_dir/folded.def" "$revision" "$bad_dir/folded.log"
status=$?
grep -E '^(fault|CHECK)' "$bad_dir/folded.log"
[ $status -ne 0 ] && grep -q '^fault bit 1: no read leg' "$bad_dir/folded.log" || exit 1

# SHARED TIE NET
# The leg of bit 1 reads the tie net of bit 0.
edit "" "( $leg B1 )" "( u_regfile.u_revision.leg0 B1 )" > "$bad_dir/shared.def" \
  || { echo "no tie net of bit 0"; exit 1; }
check "$bad_dir/shared.def" "$revision" "$bad_dir/shared.log"
status=$?
grep -E '^(fault|CHECK)' "$bad_dir/shared.log"
[ $status -ne 0 ] && grep -q '^fault bit 1: .*not by a tie cell of this bit' "$bad_dir/shared.log" \
  && grep -q '^fault bit 0: tie net .* also reaches u_regfile.u_revision.leg1/B1' "$bad_dir/shared.log" || exit 1

# WRONG VALUE
wrong=$(printf '0x%02x' $((revision ^ 0x04)))
check "$def" "$wrong" "$bad_dir/wrong.log"
status=$?
grep -E '^(fault|CHECK)' "$bad_dir/wrong.log"
[ $status -ne 0 ] && grep -q '^fault bit 2: reads' "$bad_dir/wrong.log" \
  && [ "$(grep -c '^fault' "$bad_dir/wrong.log")" -eq 1 ]
