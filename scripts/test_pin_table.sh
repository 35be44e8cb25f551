#!/bin/bash
# Bad-input tests of the pin table
set -u
cd "$(dirname "$0")/.."
check=test_pin_table
work=${1:-build/checks/pin_table_tests}
rm -rf "$work"
mkdir -p "$work/lef" "$work/logs"
passed=0
failed=0

# Write a small abstract with one pin of each kind
# Each case below breaks one line of it.
good=$work/lef/good.lef
cat > "$good" << 'EOF'
VERSION 5.8 ;
BUSBITCHARS "[]" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 20 0.8 20.3 ;
    END
  END clk
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 30 0.8 30.3 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 32 0.8 32.3 ;
    END
  END data[1]
  PIN result
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  60 49 60.3 50 ;
    END
  END result
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 10 1.6 11.6 ;
        RECT  98.4 10 100 11.6 ;
    END
  END VDD
  OBS
    LAYER met1 ;
     RECT  0 0 100 50 ;
  END
END block
END LIBRARY
EOF

# Write a page with the generated markers
page=$work/page.rst
printf 'Title\n=====\n\n.. begin generated pin table (old)\n\nold table\n\n.. end generated pin table\n\nKept text.\n' > "$page"

# Run the table on one abstract
table() {
  local name=$1
  shift
  python3 scripts/pin_table.py "bad-input test $name" "$@" > "$work/logs/$name.log" 2>&1
}

# Expect a table in a file with the given row
expect_pass() {
  local name=$1 row=$2 file=$3
  shift 3
  echo "$check: running $name"
  if ! table "$name" "$@"; then
    tail -n 3 "$work/logs/$name.log"
    echo "$check: FAIL $name, the table failed ($work/logs/$name.log)"
    failed=$((failed + 1))
  elif ! grep -q -E -- "$row" "$file"; then
    echo "$check: FAIL $name, no row matches '$row'"
    failed=$((failed + 1))
  else
    echo "$check: PASS $name"
    passed=$((passed + 1))
  fi
}

# Expect a failure for one reason
expect_failure() {
  local name=$1 reason=$2
  shift 2
  echo "$check: running $name"
  if table "$name" "$@"; then
    echo "$check: FAIL $name, the table was written ($work/logs/$name.log)"
    failed=$((failed + 1))
  elif ! grep -q -- "$reason" "$work/logs/$name.log"; then
    tail -n 3 "$work/logs/$name.log"
    echo "$check: FAIL $name, the table failed without '$reason' ($work/logs/$name.log)"
    failed=$((failed + 1))
  else
    grep -m 1 -- "$reason" "$work/logs/$name.log"
    echo "$check: PASS $name"
    passed=$((passed + 1))
  fi
}

# Break one line of the good abstract
broken() {
  local name=$1 expression=$2
  sed "$expression" "$good" > "$work/lef/$name.lef"
  echo "$work/lef/$name.lef"
}

# Read the good abstract
expect_pass good '^``data\[1:0\]`` +in +west +met3 +2 +30.00 +32.30$' "$work/good.rst" "$good" --out "$work/good.rst"
expect_pass supply '^``VDD`` +power +east +met5 +1 +10.00 +11.60$' "$work/good.rst" "$good" --out "$work/good.rst"
expect_pass north '^``result`` +out +north +met2 +1 +60.00 +60.30$' "$work/good.rst" "$good" --out "$work/good.rst"
expect_pass page '^``clk`` +in +west +met3 +1 +20.00 +20.30$' "$page" "$good" --doc "$page"
echo "$check: running page_kept"
if grep -q '^Kept text.$' "$page" && ! grep -q 'old table' "$page"; then
  echo "$check: PASS page_kept"
  passed=$((passed + 1))
else
  echo "$check: FAIL page_kept, the page lost its own text or kept the old table"
  failed=$((failed + 1))
fi

# Break the abstract
expect_failure off_edge "touches no die edge" "$(broken off_edge 's/RECT  60 49 60.3 50/RECT  60 40 60.3 41/')" --out "$work/off_edge.rst"
expect_failure corner "touches west and south" "$(broken corner 's/RECT  0 20 0.8 20.3/RECT  0 0 0.8 0.3/')" --out "$work/corner.rst"
expect_failure no_size "has no SIZE" "$(broken no_size '/SIZE 100 BY 50/d')" --out "$work/no_size.rst"
expect_failure unparsed "cannot parse" "$(broken unparsed 's/USE POWER ;/USE POWER EXTRA ;/')" --out "$work/unparsed.rst"
expect_failure no_shape "has no shape" "$(broken no_shape '/RECT  60 49 60.3 50/d')" --out "$work/no_shape.rst"
expect_failure mixed "mixes directions" "$(broken mixed '/PIN data\[1\]/,/END data\[1\]/s/INPUT/OUTPUT/')" --out "$work/mixed.rst"
expect_failure wrong_macro "holds no macro named other" "$good" --macro other --out "$work/wrong_macro.rst"
expect_failure missing "is missing" "$work/lef/missing.lef" --out "$work/missing.rst"
printf 'Title\n=====\n' > "$work/no_markers.rst"
expect_failure no_markers "needs exactly one pair of generated markers" "$good" --doc "$work/no_markers.rst"

echo "$check: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "$check: FAIL"; exit 1; }
echo "$check: PASS"
