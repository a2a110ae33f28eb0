{
  "top": "tie_pair",
  "files": ["tests/cases/frozen_tie/tie_pair.v"],
  "clocks": []
}
