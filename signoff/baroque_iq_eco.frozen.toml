# Frozen table of the dispatch throttle ECO
# Written by flow/eco/frozen_table.py from the ECO's edits; make eco-frozen-table renews the committed copy.
[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_29030_",
  "_29031_",
  "_46042_",
  "_46045_",
  "_46049_",
  "_46050_",
  "_46051_",
  "_46052_",
  "_46053_",
  "_46054_",
  "_46055_",
  "_46056_",
  "_46058_",
  "_46060_",
  "_46062_",
  "_46064_",
  "_46079_",
  "_46081_",
  "_46083_",
  "_46086_",
  "_46089_",
  "_46090_",
  "_46091_",
  "_46092_",
  "_46093_",
  "_46094_",
  "_46095_",
  "_46096_",
  "_46097_",
  "_46098_",
  "_46099_",
  "_46100_",
  "_46102_",
  "_46105_",
  "_46109_",
  "_46111_",
  "_46113_",
  "_46115_",
  "_46117_",
  "_46146_",
  "_46148_",
  "_46149_",
  "_46150_",
  "_46151_",
  "_46154_",
  "_46155_",
  "_46157_",
  "_46159_",
  "_46161_",
  "_46163_",
  "_46165_",
  "_46167_",
  "_46171_",
  "_46173_",
  "_46176_",
  "_46178_",
  "_46179_",
  "_46180_",
  "_46181_",
  "_46182_",
  "_46183_",
  "_46184_",
  "_47225_",
  "_47227_",
  "_47229_",
  "_47230_",
  "_47232_",
  "_47964_",
  "_47965_",
  "_47966_",
  "_47968_",
  "_47969_",
  "_47970_",
  "_47971_",
  "_47973_",
  "_47974_",
  "_47975_",
  "_47976_",
  "_47979_",
  "_47980_",
  "_47983_",
  "_47996_",
  "_47997_",
  "_47999_",
  "_48000_",
  "_48004_",
  "_48010_",
  "_48011_",
  "_48012_",
  "_48013_",
  "_48014_",
  "_48015_",
  "_48016_",
  "_48017_",
  "_48018_",
  "_48019_",
  "_48020_",
  "_48021_",
  "_48022_",
  "_48023_",
  "_48024_",
  "_48025_",
  "_48026_",
  "_48027_",
  "_48028_",
  "_48029_",
  "_48030_",
  "_48031_",
  "_48033_",
  "_48046_",
  "_48047_",
  "_48048_",
  "_48049_",
  "_48050_",
  "hold23837",
  "hold24101",
  "load_slew14736",
  "load_slew14761",
  "load_slew14792",
  "max_length14734",
  "rebuffer10181",
  "rebuffer17220",
  "rebuffer17816",
  "rebuffer21111",
  "rebuffer2777",
  "rebuffer2817",
  "rebuffer3129",
  "rebuffer3448",
  "rebuffer7755",
  "rebuffer8679",
  "rebuffer8680",
  "rebuffer8682",
  "rebuffer8683",
  "rebuffer8801"]
reason = "the 134 excepted cells are the released gates that the patch leaves without a load, which the ECO removes; no released cell moves"
