# ----------------------------------------------------------------------------
# mix_engine_supply.toml : supply bumps of the top level for the drop check
# ----------------------------------------------------------------------------
# Supply bumps: each rail's bumps stand 50 um apart, those of VSS offset by
# 25 um in both axes, and none reaches into the PLL keep-out. Each 16 um pad
# feeds every M9 strap of its net that lies wholly under it, at three points.
# BEGIN bump sources, written by scripts/bump_map.py from the top grid
[power]
sources.VDD = [
  ["M9", 10.000, 19.000], ["M9", 10.000, 25.000], ["M9", 10.000, 31.000], ["M9", 16.000, 19.000],
  ["M9", 16.000, 25.000], ["M9", 16.000, 31.000], ["M9", 58.000, 19.000], ["M9", 58.000, 25.000],
  ["M9", 58.000, 31.000], ["M9", 64.000, 19.000], ["M9", 64.000, 25.000], ["M9", 64.000, 31.000],
  ["M9", 70.000, 19.000], ["M9", 70.000, 25.000], ["M9", 70.000, 31.000], ["M9", 112.000, 19.000],
  ["M9", 112.000, 25.000], ["M9", 112.000, 31.000], ["M9", 118.000, 19.000], ["M9", 118.000, 25.000],
  ["M9", 118.000, 31.000], ["M9", 160.000, 19.000], ["M9", 160.000, 25.000], ["M9", 160.000, 31.000],
  ["M9", 166.000, 19.000], ["M9", 166.000, 25.000], ["M9", 166.000, 31.000], ["M9", 208.000, 19.000],
  ["M9", 208.000, 25.000], ["M9", 208.000, 31.000], ["M9", 214.000, 19.000], ["M9", 214.000, 25.000],
  ["M9", 214.000, 31.000], ["M9", 220.000, 19.000], ["M9", 220.000, 25.000], ["M9", 220.000, 31.000],
  ["M9", 262.000, 19.000], ["M9", 262.000, 25.000], ["M9", 262.000, 31.000], ["M9", 268.000, 19.000],
  ["M9", 268.000, 25.000], ["M9", 268.000, 31.000], ["M9", 310.000, 19.000], ["M9", 310.000, 25.000],
  ["M9", 310.000, 31.000], ["M9", 316.000, 19.000], ["M9", 316.000, 25.000], ["M9", 316.000, 31.000],
  ["M9", 10.000, 69.000], ["M9", 10.000, 75.000], ["M9", 10.000, 81.000], ["M9", 16.000, 69.000],
  ["M9", 16.000, 75.000], ["M9", 16.000, 81.000], ["M9", 58.000, 69.000], ["M9", 58.000, 75.000],
  ["M9", 58.000, 81.000], ["M9", 64.000, 69.000], ["M9", 64.000, 75.000], ["M9", 64.000, 81.000],
  ["M9", 70.000, 69.000], ["M9", 70.000, 75.000], ["M9", 70.000, 81.000], ["M9", 112.000, 69.000],
  ["M9", 112.000, 75.000], ["M9", 112.000, 81.000], ["M9", 118.000, 69.000], ["M9", 118.000, 75.000],
  ["M9", 118.000, 81.000], ["M9", 160.000, 69.000], ["M9", 160.000, 75.000], ["M9", 160.000, 81.000],
  ["M9", 166.000, 69.000], ["M9", 166.000, 75.000], ["M9", 166.000, 81.000], ["M9", 208.000, 69.000],
  ["M9", 208.000, 75.000], ["M9", 208.000, 81.000], ["M9", 214.000, 69.000], ["M9", 214.000, 75.000],
  ["M9", 214.000, 81.000], ["M9", 220.000, 69.000], ["M9", 220.000, 75.000], ["M9", 220.000, 81.000],
  ["M9", 262.000, 69.000], ["M9", 262.000, 75.000], ["M9", 262.000, 81.000], ["M9", 268.000, 69.000],
  ["M9", 268.000, 75.000], ["M9", 268.000, 81.000], ["M9", 310.000, 69.000], ["M9", 310.000, 75.000],
  ["M9", 310.000, 81.000], ["M9", 316.000, 69.000], ["M9", 316.000, 75.000], ["M9", 316.000, 81.000],
  ["M9", 358.000, 69.000], ["M9", 358.000, 75.000], ["M9", 358.000, 81.000], ["M9", 364.000, 69.000],
  ["M9", 364.000, 75.000], ["M9", 364.000, 81.000], ["M9", 370.000, 69.000], ["M9", 370.000, 75.000],
  ["M9", 370.000, 81.000], ["M9", 412.000, 69.000], ["M9", 412.000, 75.000], ["M9", 412.000, 81.000],
  ["M9", 418.000, 69.000], ["M9", 418.000, 75.000], ["M9", 418.000, 81.000], ["M9", 10.000, 119.000],
  ["M9", 10.000, 125.000], ["M9", 10.000, 131.000], ["M9", 16.000, 119.000], ["M9", 16.000, 125.000],
  ["M9", 16.000, 131.000], ["M9", 58.000, 119.000], ["M9", 58.000, 125.000], ["M9", 58.000, 131.000],
  ["M9", 64.000, 119.000], ["M9", 64.000, 125.000], ["M9", 64.000, 131.000], ["M9", 70.000, 119.000],
  ["M9", 70.000, 125.000], ["M9", 70.000, 131.000], ["M9", 112.000, 119.000], ["M9", 112.000, 125.000],
  ["M9", 112.000, 131.000], ["M9", 118.000, 119.000], ["M9", 118.000, 125.000], ["M9", 118.000, 131.000],
  ["M9", 160.000, 119.000], ["M9", 160.000, 125.000], ["M9", 160.000, 131.000], ["M9", 166.000, 119.000],
  ["M9", 166.000, 125.000], ["M9", 166.000, 131.000], ["M9", 208.000, 119.000], ["M9", 208.000, 125.000],
  ["M9", 208.000, 131.000], ["M9", 214.000, 119.000], ["M9", 214.000, 125.000], ["M9", 214.000, 131.000],
  ["M9", 220.000, 119.000], ["M9", 220.000, 125.000], ["M9", 220.000, 131.000], ["M9", 262.000, 119.000],
  ["M9", 262.000, 125.000], ["M9", 262.000, 131.000], ["M9", 268.000, 119.000], ["M9", 268.000, 125.000],
  ["M9", 268.000, 131.000], ["M9", 310.000, 119.000], ["M9", 310.000, 125.000], ["M9", 310.000, 131.000],
  ["M9", 316.000, 119.000], ["M9", 316.000, 125.000], ["M9", 316.000, 131.000], ["M9", 358.000, 119.000],
  ["M9", 358.000, 125.000], ["M9", 358.000, 131.000], ["M9", 364.000, 119.000], ["M9", 364.000, 125.000],
  ["M9", 364.000, 131.000], ["M9", 370.000, 119.000], ["M9", 370.000, 125.000], ["M9", 370.000, 131.000],
  ["M9", 412.000, 119.000], ["M9", 412.000, 125.000], ["M9", 412.000, 131.000], ["M9", 418.000, 119.000],
  ["M9", 418.000, 125.000], ["M9", 418.000, 131.000], ["M9", 10.000, 169.000], ["M9", 10.000, 175.000],
  ["M9", 10.000, 181.000], ["M9", 16.000, 169.000], ["M9", 16.000, 175.000], ["M9", 16.000, 181.000],
  ["M9", 58.000, 169.000], ["M9", 58.000, 175.000], ["M9", 58.000, 181.000], ["M9", 64.000, 169.000],
  ["M9", 64.000, 175.000], ["M9", 64.000, 181.000], ["M9", 70.000, 169.000], ["M9", 70.000, 175.000],
  ["M9", 70.000, 181.000], ["M9", 112.000, 169.000], ["M9", 112.000, 175.000], ["M9", 112.000, 181.000],
  ["M9", 118.000, 169.000], ["M9", 118.000, 175.000], ["M9", 118.000, 181.000], ["M9", 160.000, 169.000],
  ["M9", 160.000, 175.000], ["M9", 160.000, 181.000], ["M9", 166.000, 169.000], ["M9", 166.000, 175.000],
  ["M9", 166.000, 181.000], ["M9", 208.000, 169.000], ["M9", 208.000, 175.000], ["M9", 208.000, 181.000],
  ["M9", 214.000, 169.000], ["M9", 214.000, 175.000], ["M9", 214.000, 181.000], ["M9", 220.000, 169.000],
  ["M9", 220.000, 175.000], ["M9", 220.000, 181.000], ["M9", 262.000, 169.000], ["M9", 262.000, 175.000],
  ["M9", 262.000, 181.000], ["M9", 268.000, 169.000], ["M9", 268.000, 175.000], ["M9", 268.000, 181.000],
  ["M9", 310.000, 169.000], ["M9", 310.000, 175.000], ["M9", 310.000, 181.000], ["M9", 316.000, 169.000],
  ["M9", 316.000, 175.000], ["M9", 316.000, 181.000], ["M9", 358.000, 169.000], ["M9", 358.000, 175.000],
  ["M9", 358.000, 181.000], ["M9", 364.000, 169.000], ["M9", 364.000, 175.000], ["M9", 364.000, 181.000],
  ["M9", 370.000, 169.000], ["M9", 370.000, 175.000], ["M9", 370.000, 181.000], ["M9", 412.000, 169.000],
  ["M9", 412.000, 175.000], ["M9", 412.000, 181.000], ["M9", 418.000, 169.000], ["M9", 418.000, 175.000],
  ["M9", 418.000, 181.000], ["M9", 10.000, 219.000], ["M9", 10.000, 225.000], ["M9", 10.000, 231.000],
  ["M9", 16.000, 219.000], ["M9", 16.000, 225.000], ["M9", 16.000, 231.000], ["M9", 58.000, 219.000],
  ["M9", 58.000, 225.000], ["M9", 58.000, 231.000], ["M9", 64.000, 219.000], ["M9", 64.000, 225.000],
  ["M9", 64.000, 231.000], ["M9", 70.000, 219.000], ["M9", 70.000, 225.000], ["M9", 70.000, 231.000],
  ["M9", 112.000, 219.000], ["M9", 112.000, 225.000], ["M9", 112.000, 231.000], ["M9", 118.000, 219.000],
  ["M9", 118.000, 225.000], ["M9", 118.000, 231.000], ["M9", 160.000, 219.000], ["M9", 160.000, 225.000],
  ["M9", 160.000, 231.000], ["M9", 166.000, 219.000], ["M9", 166.000, 225.000], ["M9", 166.000, 231.000],
  ["M9", 208.000, 219.000], ["M9", 208.000, 225.000], ["M9", 208.000, 231.000], ["M9", 214.000, 219.000],
  ["M9", 214.000, 225.000], ["M9", 214.000, 231.000], ["M9", 220.000, 219.000], ["M9", 220.000, 225.000],
  ["M9", 220.000, 231.000], ["M9", 262.000, 219.000], ["M9", 262.000, 225.000], ["M9", 262.000, 231.000],
  ["M9", 268.000, 219.000], ["M9", 268.000, 225.000], ["M9", 268.000, 231.000], ["M9", 310.000, 219.000],
  ["M9", 310.000, 225.000], ["M9", 310.000, 231.000], ["M9", 316.000, 219.000], ["M9", 316.000, 225.000],
  ["M9", 316.000, 231.000], ["M9", 358.000, 219.000], ["M9", 358.000, 225.000], ["M9", 358.000, 231.000],
  ["M9", 364.000, 219.000], ["M9", 364.000, 225.000], ["M9", 364.000, 231.000], ["M9", 370.000, 219.000],
  ["M9", 370.000, 225.000], ["M9", 370.000, 231.000], ["M9", 412.000, 219.000], ["M9", 412.000, 225.000],
  ["M9", 412.000, 231.000], ["M9", 418.000, 219.000], ["M9", 418.000, 225.000], ["M9", 418.000, 231.000],
  ["M9", 10.000, 269.000], ["M9", 10.000, 275.000], ["M9", 10.000, 281.000], ["M9", 16.000, 269.000],
  ["M9", 16.000, 275.000], ["M9", 16.000, 281.000], ["M9", 58.000, 269.000], ["M9", 58.000, 275.000],
  ["M9", 58.000, 281.000], ["M9", 64.000, 269.000], ["M9", 64.000, 275.000], ["M9", 64.000, 281.000],
  ["M9", 70.000, 269.000], ["M9", 70.000, 275.000], ["M9", 70.000, 281.000], ["M9", 112.000, 269.000],
  ["M9", 112.000, 275.000], ["M9", 112.000, 281.000], ["M9", 118.000, 269.000], ["M9", 118.000, 275.000],
  ["M9", 118.000, 281.000], ["M9", 160.000, 269.000], ["M9", 160.000, 275.000], ["M9", 160.000, 281.000],
  ["M9", 166.000, 269.000], ["M9", 166.000, 275.000], ["M9", 166.000, 281.000], ["M9", 208.000, 269.000],
  ["M9", 208.000, 275.000], ["M9", 208.000, 281.000], ["M9", 214.000, 269.000], ["M9", 214.000, 275.000],
  ["M9", 214.000, 281.000], ["M9", 220.000, 269.000], ["M9", 220.000, 275.000], ["M9", 220.000, 281.000],
  ["M9", 262.000, 269.000], ["M9", 262.000, 275.000], ["M9", 262.000, 281.000], ["M9", 268.000, 269.000],
  ["M9", 268.000, 275.000], ["M9", 268.000, 281.000], ["M9", 310.000, 269.000], ["M9", 310.000, 275.000],
  ["M9", 310.000, 281.000], ["M9", 316.000, 269.000], ["M9", 316.000, 275.000], ["M9", 316.000, 281.000],
  ["M9", 358.000, 269.000], ["M9", 358.000, 275.000], ["M9", 358.000, 281.000], ["M9", 364.000, 269.000],
  ["M9", 364.000, 275.000], ["M9", 364.000, 281.000], ["M9", 370.000, 269.000], ["M9", 370.000, 275.000],
  ["M9", 370.000, 281.000], ["M9", 412.000, 269.000], ["M9", 412.000, 275.000], ["M9", 412.000, 281.000],
  ["M9", 418.000, 269.000], ["M9", 418.000, 275.000], ["M9", 418.000, 281.000], ["M9", 10.000, 319.000],
  ["M9", 10.000, 325.000], ["M9", 10.000, 331.000], ["M9", 16.000, 319.000], ["M9", 16.000, 325.000],
  ["M9", 16.000, 331.000], ["M9", 58.000, 319.000], ["M9", 58.000, 325.000], ["M9", 58.000, 331.000],
  ["M9", 64.000, 319.000], ["M9", 64.000, 325.000], ["M9", 64.000, 331.000], ["M9", 70.000, 319.000],
  ["M9", 70.000, 325.000], ["M9", 70.000, 331.000], ["M9", 112.000, 319.000], ["M9", 112.000, 325.000],
  ["M9", 112.000, 331.000], ["M9", 118.000, 319.000], ["M9", 118.000, 325.000], ["M9", 118.000, 331.000],
  ["M9", 160.000, 319.000], ["M9", 160.000, 325.000], ["M9", 160.000, 331.000], ["M9", 166.000, 319.000],
  ["M9", 166.000, 325.000], ["M9", 166.000, 331.000], ["M9", 208.000, 319.000], ["M9", 208.000, 325.000],
  ["M9", 208.000, 331.000], ["M9", 214.000, 319.000], ["M9", 214.000, 325.000], ["M9", 214.000, 331.000],
  ["M9", 220.000, 319.000], ["M9", 220.000, 325.000], ["M9", 220.000, 331.000], ["M9", 262.000, 319.000],
  ["M9", 262.000, 325.000], ["M9", 262.000, 331.000], ["M9", 268.000, 319.000], ["M9", 268.000, 325.000],
  ["M9", 268.000, 331.000], ["M9", 310.000, 319.000], ["M9", 310.000, 325.000], ["M9", 310.000, 331.000],
  ["M9", 316.000, 319.000], ["M9", 316.000, 325.000], ["M9", 316.000, 331.000], ["M9", 358.000, 319.000],
  ["M9", 358.000, 325.000], ["M9", 358.000, 331.000], ["M9", 364.000, 319.000], ["M9", 364.000, 325.000],
  ["M9", 364.000, 331.000], ["M9", 370.000, 319.000], ["M9", 370.000, 325.000], ["M9", 370.000, 331.000],
  ["M9", 412.000, 319.000], ["M9", 412.000, 325.000], ["M9", 412.000, 331.000], ["M9", 418.000, 319.000],
  ["M9", 418.000, 325.000], ["M9", 418.000, 331.000], ["M9", 10.000, 369.000], ["M9", 10.000, 375.000],
  ["M9", 10.000, 381.000], ["M9", 16.000, 369.000], ["M9", 16.000, 375.000], ["M9", 16.000, 381.000],
  ["M9", 58.000, 369.000], ["M9", 58.000, 375.000], ["M9", 58.000, 381.000], ["M9", 64.000, 369.000],
  ["M9", 64.000, 375.000], ["M9", 64.000, 381.000], ["M9", 70.000, 369.000], ["M9", 70.000, 375.000],
  ["M9", 70.000, 381.000], ["M9", 112.000, 369.000], ["M9", 112.000, 375.000], ["M9", 112.000, 381.000],
  ["M9", 118.000, 369.000], ["M9", 118.000, 375.000], ["M9", 118.000, 381.000], ["M9", 160.000, 369.000],
  ["M9", 160.000, 375.000], ["M9", 160.000, 381.000], ["M9", 166.000, 369.000], ["M9", 166.000, 375.000],
  ["M9", 166.000, 381.000], ["M9", 208.000, 369.000], ["M9", 208.000, 375.000], ["M9", 208.000, 381.000],
  ["M9", 214.000, 369.000], ["M9", 214.000, 375.000], ["M9", 214.000, 381.000], ["M9", 220.000, 369.000],
  ["M9", 220.000, 375.000], ["M9", 220.000, 381.000], ["M9", 262.000, 369.000], ["M9", 262.000, 375.000],
  ["M9", 262.000, 381.000], ["M9", 268.000, 369.000], ["M9", 268.000, 375.000], ["M9", 268.000, 381.000],
  ["M9", 310.000, 369.000], ["M9", 310.000, 375.000], ["M9", 310.000, 381.000], ["M9", 316.000, 369.000],
  ["M9", 316.000, 375.000], ["M9", 316.000, 381.000], ["M9", 358.000, 369.000], ["M9", 358.000, 375.000],
  ["M9", 358.000, 381.000], ["M9", 364.000, 369.000], ["M9", 364.000, 375.000], ["M9", 364.000, 381.000],
  ["M9", 370.000, 369.000], ["M9", 370.000, 375.000], ["M9", 370.000, 381.000], ["M9", 412.000, 369.000],
  ["M9", 412.000, 375.000], ["M9", 412.000, 381.000], ["M9", 418.000, 369.000], ["M9", 418.000, 375.000],
  ["M9", 418.000, 381.000], ["M9", 10.000, 419.000], ["M9", 10.000, 425.000], ["M9", 10.000, 431.000],
  ["M9", 16.000, 419.000], ["M9", 16.000, 425.000], ["M9", 16.000, 431.000], ["M9", 58.000, 419.000],
  ["M9", 58.000, 425.000], ["M9", 58.000, 431.000], ["M9", 64.000, 419.000], ["M9", 64.000, 425.000],
  ["M9", 64.000, 431.000], ["M9", 70.000, 419.000], ["M9", 70.000, 425.000], ["M9", 70.000, 431.000],
  ["M9", 112.000, 419.000], ["M9", 112.000, 425.000], ["M9", 112.000, 431.000], ["M9", 118.000, 419.000],
  ["M9", 118.000, 425.000], ["M9", 118.000, 431.000], ["M9", 160.000, 419.000], ["M9", 160.000, 425.000],
  ["M9", 160.000, 431.000], ["M9", 166.000, 419.000], ["M9", 166.000, 425.000], ["M9", 166.000, 431.000],
  ["M9", 208.000, 419.000], ["M9", 208.000, 425.000], ["M9", 208.000, 431.000], ["M9", 214.000, 419.000],
  ["M9", 214.000, 425.000], ["M9", 214.000, 431.000], ["M9", 220.000, 419.000], ["M9", 220.000, 425.000],
  ["M9", 220.000, 431.000], ["M9", 262.000, 419.000], ["M9", 262.000, 425.000], ["M9", 262.000, 431.000],
  ["M9", 268.000, 419.000], ["M9", 268.000, 425.000], ["M9", 268.000, 431.000], ["M9", 310.000, 419.000],
  ["M9", 310.000, 425.000], ["M9", 310.000, 431.000], ["M9", 316.000, 419.000], ["M9", 316.000, 425.000],
  ["M9", 316.000, 431.000], ["M9", 358.000, 419.000], ["M9", 358.000, 425.000], ["M9", 358.000, 431.000],
  ["M9", 364.000, 419.000], ["M9", 364.000, 425.000], ["M9", 364.000, 431.000], ["M9", 370.000, 419.000],
  ["M9", 370.000, 425.000], ["M9", 370.000, 431.000], ["M9", 412.000, 419.000], ["M9", 412.000, 425.000],
  ["M9", 412.000, 431.000], ["M9", 418.000, 419.000], ["M9", 418.000, 425.000], ["M9", 418.000, 431.000],
  ["M9", 10.000, 469.000], ["M9", 10.000, 475.000], ["M9", 10.000, 481.000], ["M9", 16.000, 469.000],
  ["M9", 16.000, 475.000], ["M9", 16.000, 481.000], ["M9", 58.000, 469.000], ["M9", 58.000, 475.000],
  ["M9", 58.000, 481.000], ["M9", 64.000, 469.000], ["M9", 64.000, 475.000], ["M9", 64.000, 481.000],
  ["M9", 70.000, 469.000], ["M9", 70.000, 475.000], ["M9", 70.000, 481.000], ["M9", 112.000, 469.000],
  ["M9", 112.000, 475.000], ["M9", 112.000, 481.000], ["M9", 118.000, 469.000], ["M9", 118.000, 475.000],
  ["M9", 118.000, 481.000], ["M9", 160.000, 469.000], ["M9", 160.000, 475.000], ["M9", 160.000, 481.000],
  ["M9", 166.000, 469.000], ["M9", 166.000, 475.000], ["M9", 166.000, 481.000], ["M9", 208.000, 469.000],
  ["M9", 208.000, 475.000], ["M9", 208.000, 481.000], ["M9", 214.000, 469.000], ["M9", 214.000, 475.000],
  ["M9", 214.000, 481.000], ["M9", 220.000, 469.000], ["M9", 220.000, 475.000], ["M9", 220.000, 481.000],
  ["M9", 262.000, 469.000], ["M9", 262.000, 475.000], ["M9", 262.000, 481.000], ["M9", 268.000, 469.000],
  ["M9", 268.000, 475.000], ["M9", 268.000, 481.000], ["M9", 310.000, 469.000], ["M9", 310.000, 475.000],
  ["M9", 310.000, 481.000], ["M9", 316.000, 469.000], ["M9", 316.000, 475.000], ["M9", 316.000, 481.000],
  ["M9", 358.000, 469.000], ["M9", 358.000, 475.000], ["M9", 358.000, 481.000], ["M9", 364.000, 469.000],
  ["M9", 364.000, 475.000], ["M9", 364.000, 481.000], ["M9", 370.000, 469.000], ["M9", 370.000, 475.000],
  ["M9", 370.000, 481.000], ["M9", 412.000, 469.000], ["M9", 412.000, 475.000], ["M9", 412.000, 481.000],
  ["M9", 418.000, 469.000], ["M9", 418.000, 475.000], ["M9", 418.000, 481.000], ["M9", 10.000, 519.000],
  ["M9", 10.000, 525.000], ["M9", 10.000, 531.000], ["M9", 16.000, 519.000], ["M9", 16.000, 525.000],
  ["M9", 16.000, 531.000], ["M9", 58.000, 519.000], ["M9", 58.000, 525.000], ["M9", 58.000, 531.000],
  ["M9", 64.000, 519.000], ["M9", 64.000, 525.000], ["M9", 64.000, 531.000], ["M9", 70.000, 519.000],
  ["M9", 70.000, 525.000], ["M9", 70.000, 531.000], ["M9", 112.000, 519.000], ["M9", 112.000, 525.000],
  ["M9", 112.000, 531.000], ["M9", 118.000, 519.000], ["M9", 118.000, 525.000], ["M9", 118.000, 531.000],
  ["M9", 160.000, 519.000], ["M9", 160.000, 525.000], ["M9", 160.000, 531.000], ["M9", 166.000, 519.000],
  ["M9", 166.000, 525.000], ["M9", 166.000, 531.000], ["M9", 208.000, 519.000], ["M9", 208.000, 525.000],
  ["M9", 208.000, 531.000], ["M9", 214.000, 519.000], ["M9", 214.000, 525.000], ["M9", 214.000, 531.000],
  ["M9", 220.000, 519.000], ["M9", 220.000, 525.000], ["M9", 220.000, 531.000], ["M9", 262.000, 519.000],
  ["M9", 262.000, 525.000], ["M9", 262.000, 531.000], ["M9", 268.000, 519.000], ["M9", 268.000, 525.000],
  ["M9", 268.000, 531.000], ["M9", 310.000, 519.000], ["M9", 310.000, 525.000], ["M9", 310.000, 531.000],
  ["M9", 316.000, 519.000], ["M9", 316.000, 525.000], ["M9", 316.000, 531.000], ["M9", 358.000, 519.000],
  ["M9", 358.000, 525.000], ["M9", 358.000, 531.000], ["M9", 364.000, 519.000], ["M9", 364.000, 525.000],
  ["M9", 364.000, 531.000], ["M9", 370.000, 519.000], ["M9", 370.000, 525.000], ["M9", 370.000, 531.000],
  ["M9", 412.000, 519.000], ["M9", 412.000, 525.000], ["M9", 412.000, 531.000], ["M9", 418.000, 519.000],
  ["M9", 418.000, 525.000], ["M9", 418.000, 531.000], ["M9", 10.000, 569.000], ["M9", 10.000, 575.000],
  ["M9", 10.000, 581.000], ["M9", 16.000, 569.000], ["M9", 16.000, 575.000], ["M9", 16.000, 581.000],
  ["M9", 58.000, 569.000], ["M9", 58.000, 575.000], ["M9", 58.000, 581.000], ["M9", 64.000, 569.000],
  ["M9", 64.000, 575.000], ["M9", 64.000, 581.000], ["M9", 70.000, 569.000], ["M9", 70.000, 575.000],
  ["M9", 70.000, 581.000], ["M9", 112.000, 569.000], ["M9", 112.000, 575.000], ["M9", 112.000, 581.000],
  ["M9", 118.000, 569.000], ["M9", 118.000, 575.000], ["M9", 118.000, 581.000], ["M9", 160.000, 569.000],
  ["M9", 160.000, 575.000], ["M9", 160.000, 581.000], ["M9", 166.000, 569.000], ["M9", 166.000, 575.000],
  ["M9", 166.000, 581.000], ["M9", 208.000, 569.000], ["M9", 208.000, 575.000], ["M9", 208.000, 581.000],
  ["M9", 214.000, 569.000], ["M9", 214.000, 575.000], ["M9", 214.000, 581.000], ["M9", 220.000, 569.000],
  ["M9", 220.000, 575.000], ["M9", 220.000, 581.000], ["M9", 262.000, 569.000], ["M9", 262.000, 575.000],
  ["M9", 262.000, 581.000], ["M9", 268.000, 569.000], ["M9", 268.000, 575.000], ["M9", 268.000, 581.000],
  ["M9", 310.000, 569.000], ["M9", 310.000, 575.000], ["M9", 310.000, 581.000], ["M9", 316.000, 569.000],
  ["M9", 316.000, 575.000], ["M9", 316.000, 581.000], ["M9", 358.000, 569.000], ["M9", 358.000, 575.000],
  ["M9", 358.000, 581.000], ["M9", 364.000, 569.000], ["M9", 364.000, 575.000], ["M9", 364.000, 581.000],
  ["M9", 370.000, 569.000], ["M9", 370.000, 575.000], ["M9", 370.000, 581.000], ["M9", 412.000, 569.000],
  ["M9", 412.000, 575.000], ["M9", 412.000, 581.000], ["M9", 418.000, 569.000], ["M9", 418.000, 575.000],
  ["M9", 418.000, 581.000], ["M9", 10.000, 619.000], ["M9", 10.000, 625.000], ["M9", 10.000, 631.000],
  ["M9", 16.000, 619.000], ["M9", 16.000, 625.000], ["M9", 16.000, 631.000], ["M9", 58.000, 619.000],
  ["M9", 58.000, 625.000], ["M9", 58.000, 631.000], ["M9", 64.000, 619.000], ["M9", 64.000, 625.000],
  ["M9", 64.000, 631.000], ["M9", 70.000, 619.000], ["M9", 70.000, 625.000], ["M9", 70.000, 631.000],
  ["M9", 112.000, 619.000], ["M9", 112.000, 625.000], ["M9", 112.000, 631.000], ["M9", 118.000, 619.000],
  ["M9", 118.000, 625.000], ["M9", 118.000, 631.000], ["M9", 160.000, 619.000], ["M9", 160.000, 625.000],
  ["M9", 160.000, 631.000], ["M9", 166.000, 619.000], ["M9", 166.000, 625.000], ["M9", 166.000, 631.000],
  ["M9", 208.000, 619.000], ["M9", 208.000, 625.000], ["M9", 208.000, 631.000], ["M9", 214.000, 619.000],
  ["M9", 214.000, 625.000], ["M9", 214.000, 631.000], ["M9", 220.000, 619.000], ["M9", 220.000, 625.000],
  ["M9", 220.000, 631.000], ["M9", 262.000, 619.000], ["M9", 262.000, 625.000], ["M9", 262.000, 631.000],
  ["M9", 268.000, 619.000], ["M9", 268.000, 625.000], ["M9", 268.000, 631.000], ["M9", 310.000, 619.000],
  ["M9", 310.000, 625.000], ["M9", 310.000, 631.000], ["M9", 316.000, 619.000], ["M9", 316.000, 625.000],
  ["M9", 316.000, 631.000], ["M9", 358.000, 619.000], ["M9", 358.000, 625.000], ["M9", 358.000, 631.000],
  ["M9", 364.000, 619.000], ["M9", 364.000, 625.000], ["M9", 364.000, 631.000], ["M9", 370.000, 619.000],
  ["M9", 370.000, 625.000], ["M9", 370.000, 631.000], ["M9", 412.000, 619.000], ["M9", 412.000, 625.000],
  ["M9", 412.000, 631.000], ["M9", 418.000, 619.000], ["M9", 418.000, 625.000], ["M9", 418.000, 631.000],
  ["M9", 10.000, 669.000], ["M9", 10.000, 675.000], ["M9", 10.000, 681.000], ["M9", 16.000, 669.000],
  ["M9", 16.000, 675.000], ["M9", 16.000, 681.000], ["M9", 58.000, 669.000], ["M9", 58.000, 675.000],
  ["M9", 58.000, 681.000], ["M9", 64.000, 669.000], ["M9", 64.000, 675.000], ["M9", 64.000, 681.000],
  ["M9", 70.000, 669.000], ["M9", 70.000, 675.000], ["M9", 70.000, 681.000], ["M9", 112.000, 669.000],
  ["M9", 112.000, 675.000], ["M9", 112.000, 681.000], ["M9", 118.000, 669.000], ["M9", 118.000, 675.000],
  ["M9", 118.000, 681.000], ["M9", 160.000, 669.000], ["M9", 160.000, 675.000], ["M9", 160.000, 681.000],
  ["M9", 166.000, 669.000], ["M9", 166.000, 675.000], ["M9", 166.000, 681.000], ["M9", 208.000, 669.000],
  ["M9", 208.000, 675.000], ["M9", 208.000, 681.000], ["M9", 214.000, 669.000], ["M9", 214.000, 675.000],
  ["M9", 214.000, 681.000], ["M9", 220.000, 669.000], ["M9", 220.000, 675.000], ["M9", 220.000, 681.000],
  ["M9", 262.000, 669.000], ["M9", 262.000, 675.000], ["M9", 262.000, 681.000], ["M9", 268.000, 669.000],
  ["M9", 268.000, 675.000], ["M9", 268.000, 681.000], ["M9", 310.000, 669.000], ["M9", 310.000, 675.000],
  ["M9", 310.000, 681.000], ["M9", 316.000, 669.000], ["M9", 316.000, 675.000], ["M9", 316.000, 681.000],
  ["M9", 358.000, 669.000], ["M9", 358.000, 675.000], ["M9", 358.000, 681.000], ["M9", 364.000, 669.000],
  ["M9", 364.000, 675.000], ["M9", 364.000, 681.000], ["M9", 370.000, 669.000], ["M9", 370.000, 675.000],
  ["M9", 370.000, 681.000], ["M9", 412.000, 669.000], ["M9", 412.000, 675.000], ["M9", 412.000, 681.000],
  ["M9", 418.000, 669.000], ["M9", 418.000, 675.000], ["M9", 418.000, 681.000], ["M9", 10.000, 719.000],
  ["M9", 10.000, 725.000], ["M9", 10.000, 731.000], ["M9", 16.000, 719.000], ["M9", 16.000, 725.000],
  ["M9", 16.000, 731.000], ["M9", 58.000, 719.000], ["M9", 58.000, 725.000], ["M9", 58.000, 731.000],
  ["M9", 64.000, 719.000], ["M9", 64.000, 725.000], ["M9", 64.000, 731.000], ["M9", 70.000, 719.000],
  ["M9", 70.000, 725.000], ["M9", 70.000, 731.000], ["M9", 112.000, 719.000], ["M9", 112.000, 725.000],
  ["M9", 112.000, 731.000], ["M9", 118.000, 719.000], ["M9", 118.000, 725.000], ["M9", 118.000, 731.000],
  ["M9", 160.000, 719.000], ["M9", 160.000, 725.000], ["M9", 160.000, 731.000], ["M9", 166.000, 719.000],
  ["M9", 166.000, 725.000], ["M9", 166.000, 731.000], ["M9", 208.000, 719.000], ["M9", 208.000, 725.000],
  ["M9", 208.000, 731.000], ["M9", 214.000, 719.000], ["M9", 214.000, 725.000], ["M9", 214.000, 731.000],
  ["M9", 220.000, 719.000], ["M9", 220.000, 725.000], ["M9", 220.000, 731.000], ["M9", 262.000, 719.000],
  ["M9", 262.000, 725.000], ["M9", 262.000, 731.000], ["M9", 268.000, 719.000], ["M9", 268.000, 725.000],
  ["M9", 268.000, 731.000], ["M9", 310.000, 719.000], ["M9", 310.000, 725.000], ["M9", 310.000, 731.000],
  ["M9", 316.000, 719.000], ["M9", 316.000, 725.000], ["M9", 316.000, 731.000], ["M9", 358.000, 719.000],
  ["M9", 358.000, 725.000], ["M9", 358.000, 731.000], ["M9", 364.000, 719.000], ["M9", 364.000, 725.000],
  ["M9", 364.000, 731.000], ["M9", 370.000, 719.000], ["M9", 370.000, 725.000], ["M9", 370.000, 731.000],
  ["M9", 412.000, 719.000], ["M9", 412.000, 725.000], ["M9", 412.000, 731.000], ["M9", 418.000, 719.000],
  ["M9", 418.000, 725.000], ["M9", 418.000, 731.000], ["M9", 10.000, 769.000], ["M9", 10.000, 775.000],
  ["M9", 10.000, 781.000], ["M9", 16.000, 769.000], ["M9", 16.000, 775.000], ["M9", 16.000, 781.000],
  ["M9", 58.000, 769.000], ["M9", 58.000, 775.000], ["M9", 58.000, 781.000], ["M9", 64.000, 769.000],
  ["M9", 64.000, 775.000], ["M9", 64.000, 781.000], ["M9", 70.000, 769.000], ["M9", 70.000, 775.000],
  ["M9", 70.000, 781.000], ["M9", 112.000, 769.000], ["M9", 112.000, 775.000], ["M9", 112.000, 781.000],
  ["M9", 118.000, 769.000], ["M9", 118.000, 775.000], ["M9", 118.000, 781.000], ["M9", 160.000, 769.000],
  ["M9", 160.000, 775.000], ["M9", 160.000, 781.000], ["M9", 166.000, 769.000], ["M9", 166.000, 775.000],
  ["M9", 166.000, 781.000], ["M9", 208.000, 769.000], ["M9", 208.000, 775.000], ["M9", 208.000, 781.000],
  ["M9", 214.000, 769.000], ["M9", 214.000, 775.000], ["M9", 214.000, 781.000], ["M9", 220.000, 769.000],
  ["M9", 220.000, 775.000], ["M9", 220.000, 781.000], ["M9", 262.000, 769.000], ["M9", 262.000, 775.000],
  ["M9", 262.000, 781.000], ["M9", 268.000, 769.000], ["M9", 268.000, 775.000], ["M9", 268.000, 781.000],
  ["M9", 310.000, 769.000], ["M9", 310.000, 775.000], ["M9", 310.000, 781.000], ["M9", 316.000, 769.000],
  ["M9", 316.000, 775.000], ["M9", 316.000, 781.000], ["M9", 358.000, 769.000], ["M9", 358.000, 775.000],
  ["M9", 358.000, 781.000], ["M9", 364.000, 769.000], ["M9", 364.000, 775.000], ["M9", 364.000, 781.000],
  ["M9", 370.000, 769.000], ["M9", 370.000, 775.000], ["M9", 370.000, 781.000], ["M9", 412.000, 769.000],
  ["M9", 412.000, 775.000], ["M9", 412.000, 781.000], ["M9", 418.000, 769.000], ["M9", 418.000, 775.000],
  ["M9", 418.000, 781.000]
]
sources.VSS = [
  ["M9", 37.000, 44.000], ["M9", 37.000, 50.000], ["M9", 37.000, 56.000], ["M9", 43.000, 44.000],
  ["M9", 43.000, 50.000], ["M9", 43.000, 56.000], ["M9", 85.000, 44.000], ["M9", 85.000, 50.000],
  ["M9", 85.000, 56.000], ["M9", 91.000, 44.000], ["M9", 91.000, 50.000], ["M9", 91.000, 56.000],
  ["M9", 133.000, 44.000], ["M9", 133.000, 50.000], ["M9", 133.000, 56.000], ["M9", 139.000, 44.000],
  ["M9", 139.000, 50.000], ["M9", 139.000, 56.000], ["M9", 145.000, 44.000], ["M9", 145.000, 50.000],
  ["M9", 145.000, 56.000], ["M9", 187.000, 44.000], ["M9", 187.000, 50.000], ["M9", 187.000, 56.000],
  ["M9", 193.000, 44.000], ["M9", 193.000, 50.000], ["M9", 193.000, 56.000], ["M9", 235.000, 44.000],
  ["M9", 235.000, 50.000], ["M9", 235.000, 56.000], ["M9", 241.000, 44.000], ["M9", 241.000, 50.000],
  ["M9", 241.000, 56.000], ["M9", 283.000, 44.000], ["M9", 283.000, 50.000], ["M9", 283.000, 56.000],
  ["M9", 289.000, 44.000], ["M9", 289.000, 50.000], ["M9", 289.000, 56.000], ["M9", 295.000, 44.000],
  ["M9", 295.000, 50.000], ["M9", 295.000, 56.000], ["M9", 337.000, 44.000], ["M9", 337.000, 50.000],
  ["M9", 337.000, 56.000], ["M9", 343.000, 44.000], ["M9", 343.000, 50.000], ["M9", 343.000, 56.000],
  ["M9", 37.000, 94.000], ["M9", 37.000, 100.000], ["M9", 37.000, 106.000], ["M9", 43.000, 94.000],
  ["M9", 43.000, 100.000], ["M9", 43.000, 106.000], ["M9", 85.000, 94.000], ["M9", 85.000, 100.000],
  ["M9", 85.000, 106.000], ["M9", 91.000, 94.000], ["M9", 91.000, 100.000], ["M9", 91.000, 106.000],
  ["M9", 133.000, 94.000], ["M9", 133.000, 100.000], ["M9", 133.000, 106.000], ["M9", 139.000, 94.000],
  ["M9", 139.000, 100.000], ["M9", 139.000, 106.000], ["M9", 145.000, 94.000], ["M9", 145.000, 100.000],
  ["M9", 145.000, 106.000], ["M9", 187.000, 94.000], ["M9", 187.000, 100.000], ["M9", 187.000, 106.000],
  ["M9", 193.000, 94.000], ["M9", 193.000, 100.000], ["M9", 193.000, 106.000], ["M9", 235.000, 94.000],
  ["M9", 235.000, 100.000], ["M9", 235.000, 106.000], ["M9", 241.000, 94.000], ["M9", 241.000, 100.000],
  ["M9", 241.000, 106.000], ["M9", 283.000, 94.000], ["M9", 283.000, 100.000], ["M9", 283.000, 106.000],
  ["M9", 289.000, 94.000], ["M9", 289.000, 100.000], ["M9", 289.000, 106.000], ["M9", 295.000, 94.000],
  ["M9", 295.000, 100.000], ["M9", 295.000, 106.000], ["M9", 337.000, 94.000], ["M9", 337.000, 100.000],
  ["M9", 337.000, 106.000], ["M9", 343.000, 94.000], ["M9", 343.000, 100.000], ["M9", 343.000, 106.000],
  ["M9", 385.000, 94.000], ["M9", 385.000, 100.000], ["M9", 385.000, 106.000], ["M9", 391.000, 94.000],
  ["M9", 391.000, 100.000], ["M9", 391.000, 106.000], ["M9", 37.000, 144.000], ["M9", 37.000, 150.000],
  ["M9", 37.000, 156.000], ["M9", 43.000, 144.000], ["M9", 43.000, 150.000], ["M9", 43.000, 156.000],
  ["M9", 85.000, 144.000], ["M9", 85.000, 150.000], ["M9", 85.000, 156.000], ["M9", 91.000, 144.000],
  ["M9", 91.000, 150.000], ["M9", 91.000, 156.000], ["M9", 133.000, 144.000], ["M9", 133.000, 150.000],
  ["M9", 133.000, 156.000], ["M9", 139.000, 144.000], ["M9", 139.000, 150.000], ["M9", 139.000, 156.000],
  ["M9", 145.000, 144.000], ["M9", 145.000, 150.000], ["M9", 145.000, 156.000], ["M9", 187.000, 144.000],
  ["M9", 187.000, 150.000], ["M9", 187.000, 156.000], ["M9", 193.000, 144.000], ["M9", 193.000, 150.000],
  ["M9", 193.000, 156.000], ["M9", 235.000, 144.000], ["M9", 235.000, 150.000], ["M9", 235.000, 156.000],
  ["M9", 241.000, 144.000], ["M9", 241.000, 150.000], ["M9", 241.000, 156.000], ["M9", 283.000, 144.000],
  ["M9", 283.000, 150.000], ["M9", 283.000, 156.000], ["M9", 289.000, 144.000], ["M9", 289.000, 150.000],
  ["M9", 289.000, 156.000], ["M9", 295.000, 144.000], ["M9", 295.000, 150.000], ["M9", 295.000, 156.000],
  ["M9", 337.000, 144.000], ["M9", 337.000, 150.000], ["M9", 337.000, 156.000], ["M9", 343.000, 144.000],
  ["M9", 343.000, 150.000], ["M9", 343.000, 156.000], ["M9", 385.000, 144.000], ["M9", 385.000, 150.000],
  ["M9", 385.000, 156.000], ["M9", 391.000, 144.000], ["M9", 391.000, 150.000], ["M9", 391.000, 156.000],
  ["M9", 37.000, 194.000], ["M9", 37.000, 200.000], ["M9", 37.000, 206.000], ["M9", 43.000, 194.000],
  ["M9", 43.000, 200.000], ["M9", 43.000, 206.000], ["M9", 85.000, 194.000], ["M9", 85.000, 200.000],
  ["M9", 85.000, 206.000], ["M9", 91.000, 194.000], ["M9", 91.000, 200.000], ["M9", 91.000, 206.000],
  ["M9", 133.000, 194.000], ["M9", 133.000, 200.000], ["M9", 133.000, 206.000], ["M9", 139.000, 194.000],
  ["M9", 139.000, 200.000], ["M9", 139.000, 206.000], ["M9", 145.000, 194.000], ["M9", 145.000, 200.000],
  ["M9", 145.000, 206.000], ["M9", 187.000, 194.000], ["M9", 187.000, 200.000], ["M9", 187.000, 206.000],
  ["M9", 193.000, 194.000], ["M9", 193.000, 200.000], ["M9", 193.000, 206.000], ["M9", 235.000, 194.000],
  ["M9", 235.000, 200.000], ["M9", 235.000, 206.000], ["M9", 241.000, 194.000], ["M9", 241.000, 200.000],
  ["M9", 241.000, 206.000], ["M9", 283.000, 194.000], ["M9", 283.000, 200.000], ["M9", 283.000, 206.000],
  ["M9", 289.000, 194.000], ["M9", 289.000, 200.000], ["M9", 289.000, 206.000], ["M9", 295.000, 194.000],
  ["M9", 295.000, 200.000], ["M9", 295.000, 206.000], ["M9", 337.000, 194.000], ["M9", 337.000, 200.000],
  ["M9", 337.000, 206.000], ["M9", 343.000, 194.000], ["M9", 343.000, 200.000], ["M9", 343.000, 206.000],
  ["M9", 385.000, 194.000], ["M9", 385.000, 200.000], ["M9", 385.000, 206.000], ["M9", 391.000, 194.000],
  ["M9", 391.000, 200.000], ["M9", 391.000, 206.000], ["M9", 37.000, 244.000], ["M9", 37.000, 250.000],
  ["M9", 37.000, 256.000], ["M9", 43.000, 244.000], ["M9", 43.000, 250.000], ["M9", 43.000, 256.000],
  ["M9", 85.000, 244.000], ["M9", 85.000, 250.000], ["M9", 85.000, 256.000], ["M9", 91.000, 244.000],
  ["M9", 91.000, 250.000], ["M9", 91.000, 256.000], ["M9", 133.000, 244.000], ["M9", 133.000, 250.000],
  ["M9", 133.000, 256.000], ["M9", 139.000, 244.000], ["M9", 139.000, 250.000], ["M9", 139.000, 256.000],
  ["M9", 145.000, 244.000], ["M9", 145.000, 250.000], ["M9", 145.000, 256.000], ["M9", 187.000, 244.000],
  ["M9", 187.000, 250.000], ["M9", 187.000, 256.000], ["M9", 193.000, 244.000], ["M9", 193.000, 250.000],
  ["M9", 193.000, 256.000], ["M9", 235.000, 244.000], ["M9", 235.000, 250.000], ["M9", 235.000, 256.000],
  ["M9", 241.000, 244.000], ["M9", 241.000, 250.000], ["M9", 241.000, 256.000], ["M9", 283.000, 244.000],
  ["M9", 283.000, 250.000], ["M9", 283.000, 256.000], ["M9", 289.000, 244.000], ["M9", 289.000, 250.000],
  ["M9", 289.000, 256.000], ["M9", 295.000, 244.000], ["M9", 295.000, 250.000], ["M9", 295.000, 256.000],
  ["M9", 337.000, 244.000], ["M9", 337.000, 250.000], ["M9", 337.000, 256.000], ["M9", 343.000, 244.000],
  ["M9", 343.000, 250.000], ["M9", 343.000, 256.000], ["M9", 385.000, 244.000], ["M9", 385.000, 250.000],
  ["M9", 385.000, 256.000], ["M9", 391.000, 244.000], ["M9", 391.000, 250.000], ["M9", 391.000, 256.000],
  ["M9", 37.000, 294.000], ["M9", 37.000, 300.000], ["M9", 37.000, 306.000], ["M9", 43.000, 294.000],
  ["M9", 43.000, 300.000], ["M9", 43.000, 306.000], ["M9", 85.000, 294.000], ["M9", 85.000, 300.000],
  ["M9", 85.000, 306.000], ["M9", 91.000, 294.000], ["M9", 91.000, 300.000], ["M9", 91.000, 306.000],
  ["M9", 133.000, 294.000], ["M9", 133.000, 300.000], ["M9", 133.000, 306.000], ["M9", 139.000, 294.000],
  ["M9", 139.000, 300.000], ["M9", 139.000, 306.000], ["M9", 145.000, 294.000], ["M9", 145.000, 300.000],
  ["M9", 145.000, 306.000], ["M9", 187.000, 294.000], ["M9", 187.000, 300.000], ["M9", 187.000, 306.000],
  ["M9", 193.000, 294.000], ["M9", 193.000, 300.000], ["M9", 193.000, 306.000], ["M9", 235.000, 294.000],
  ["M9", 235.000, 300.000], ["M9", 235.000, 306.000], ["M9", 241.000, 294.000], ["M9", 241.000, 300.000],
  ["M9", 241.000, 306.000], ["M9", 283.000, 294.000], ["M9", 283.000, 300.000], ["M9", 283.000, 306.000],
  ["M9", 289.000, 294.000], ["M9", 289.000, 300.000], ["M9", 289.000, 306.000], ["M9", 295.000, 294.000],
  ["M9", 295.000, 300.000], ["M9", 295.000, 306.000], ["M9", 337.000, 294.000], ["M9", 337.000, 300.000],
  ["M9", 337.000, 306.000], ["M9", 343.000, 294.000], ["M9", 343.000, 300.000], ["M9", 343.000, 306.000],
  ["M9", 385.000, 294.000], ["M9", 385.000, 300.000], ["M9", 385.000, 306.000], ["M9", 391.000, 294.000],
  ["M9", 391.000, 300.000], ["M9", 391.000, 306.000], ["M9", 37.000, 344.000], ["M9", 37.000, 350.000],
  ["M9", 37.000, 356.000], ["M9", 43.000, 344.000], ["M9", 43.000, 350.000], ["M9", 43.000, 356.000],
  ["M9", 85.000, 344.000], ["M9", 85.000, 350.000], ["M9", 85.000, 356.000], ["M9", 91.000, 344.000],
  ["M9", 91.000, 350.000], ["M9", 91.000, 356.000], ["M9", 133.000, 344.000], ["M9", 133.000, 350.000],
  ["M9", 133.000, 356.000], ["M9", 139.000, 344.000], ["M9", 139.000, 350.000], ["M9", 139.000, 356.000],
  ["M9", 145.000, 344.000], ["M9", 145.000, 350.000], ["M9", 145.000, 356.000], ["M9", 187.000, 344.000],
  ["M9", 187.000, 350.000], ["M9", 187.000, 356.000], ["M9", 193.000, 344.000], ["M9", 193.000, 350.000],
  ["M9", 193.000, 356.000], ["M9", 235.000, 344.000], ["M9", 235.000, 350.000], ["M9", 235.000, 356.000],
  ["M9", 241.000, 344.000], ["M9", 241.000, 350.000], ["M9", 241.000, 356.000], ["M9", 283.000, 344.000],
  ["M9", 283.000, 350.000], ["M9", 283.000, 356.000], ["M9", 289.000, 344.000], ["M9", 289.000, 350.000],
  ["M9", 289.000, 356.000], ["M9", 295.000, 344.000], ["M9", 295.000, 350.000], ["M9", 295.000, 356.000],
  ["M9", 337.000, 344.000], ["M9", 337.000, 350.000], ["M9", 337.000, 356.000], ["M9", 343.000, 344.000],
  ["M9", 343.000, 350.000], ["M9", 343.000, 356.000], ["M9", 385.000, 344.000], ["M9", 385.000, 350.000],
  ["M9", 385.000, 356.000], ["M9", 391.000, 344.000], ["M9", 391.000, 350.000], ["M9", 391.000, 356.000],
  ["M9", 37.000, 394.000], ["M9", 37.000, 400.000], ["M9", 37.000, 406.000], ["M9", 43.000, 394.000],
  ["M9", 43.000, 400.000], ["M9", 43.000, 406.000], ["M9", 85.000, 394.000], ["M9", 85.000, 400.000],
  ["M9", 85.000, 406.000], ["M9", 91.000, 394.000], ["M9", 91.000, 400.000], ["M9", 91.000, 406.000],
  ["M9", 133.000, 394.000], ["M9", 133.000, 400.000], ["M9", 133.000, 406.000], ["M9", 139.000, 394.000],
  ["M9", 139.000, 400.000], ["M9", 139.000, 406.000], ["M9", 145.000, 394.000], ["M9", 145.000, 400.000],
  ["M9", 145.000, 406.000], ["M9", 187.000, 394.000], ["M9", 187.000, 400.000], ["M9", 187.000, 406.000],
  ["M9", 193.000, 394.000], ["M9", 193.000, 400.000], ["M9", 193.000, 406.000], ["M9", 235.000, 394.000],
  ["M9", 235.000, 400.000], ["M9", 235.000, 406.000], ["M9", 241.000, 394.000], ["M9", 241.000, 400.000],
  ["M9", 241.000, 406.000], ["M9", 283.000, 394.000], ["M9", 283.000, 400.000], ["M9", 283.000, 406.000],
  ["M9", 289.000, 394.000], ["M9", 289.000, 400.000], ["M9", 289.000, 406.000], ["M9", 295.000, 394.000],
  ["M9", 295.000, 400.000], ["M9", 295.000, 406.000], ["M9", 337.000, 394.000], ["M9", 337.000, 400.000],
  ["M9", 337.000, 406.000], ["M9", 343.000, 394.000], ["M9", 343.000, 400.000], ["M9", 343.000, 406.000],
  ["M9", 385.000, 394.000], ["M9", 385.000, 400.000], ["M9", 385.000, 406.000], ["M9", 391.000, 394.000],
  ["M9", 391.000, 400.000], ["M9", 391.000, 406.000], ["M9", 37.000, 444.000], ["M9", 37.000, 450.000],
  ["M9", 37.000, 456.000], ["M9", 43.000, 444.000], ["M9", 43.000, 450.000], ["M9", 43.000, 456.000],
  ["M9", 85.000, 444.000], ["M9", 85.000, 450.000], ["M9", 85.000, 456.000], ["M9", 91.000, 444.000],
  ["M9", 91.000, 450.000], ["M9", 91.000, 456.000], ["M9", 133.000, 444.000], ["M9", 133.000, 450.000],
  ["M9", 133.000, 456.000], ["M9", 139.000, 444.000], ["M9", 139.000, 450.000], ["M9", 139.000, 456.000],
  ["M9", 145.000, 444.000], ["M9", 145.000, 450.000], ["M9", 145.000, 456.000], ["M9", 187.000, 444.000],
  ["M9", 187.000, 450.000], ["M9", 187.000, 456.000], ["M9", 193.000, 444.000], ["M9", 193.000, 450.000],
  ["M9", 193.000, 456.000], ["M9", 235.000, 444.000], ["M9", 235.000, 450.000], ["M9", 235.000, 456.000],
  ["M9", 241.000, 444.000], ["M9", 241.000, 450.000], ["M9", 241.000, 456.000], ["M9", 283.000, 444.000],
  ["M9", 283.000, 450.000], ["M9", 283.000, 456.000], ["M9", 289.000, 444.000], ["M9", 289.000, 450.000],
  ["M9", 289.000, 456.000], ["M9", 295.000, 444.000], ["M9", 295.000, 450.000], ["M9", 295.000, 456.000],
  ["M9", 337.000, 444.000], ["M9", 337.000, 450.000], ["M9", 337.000, 456.000], ["M9", 343.000, 444.000],
  ["M9", 343.000, 450.000], ["M9", 343.000, 456.000], ["M9", 385.000, 444.000], ["M9", 385.000, 450.000],
  ["M9", 385.000, 456.000], ["M9", 391.000, 444.000], ["M9", 391.000, 450.000], ["M9", 391.000, 456.000],
  ["M9", 37.000, 494.000], ["M9", 37.000, 500.000], ["M9", 37.000, 506.000], ["M9", 43.000, 494.000],
  ["M9", 43.000, 500.000], ["M9", 43.000, 506.000], ["M9", 85.000, 494.000], ["M9", 85.000, 500.000],
  ["M9", 85.000, 506.000], ["M9", 91.000, 494.000], ["M9", 91.000, 500.000], ["M9", 91.000, 506.000],
  ["M9", 133.000, 494.000], ["M9", 133.000, 500.000], ["M9", 133.000, 506.000], ["M9", 139.000, 494.000],
  ["M9", 139.000, 500.000], ["M9", 139.000, 506.000], ["M9", 145.000, 494.000], ["M9", 145.000, 500.000],
  ["M9", 145.000, 506.000], ["M9", 187.000, 494.000], ["M9", 187.000, 500.000], ["M9", 187.000, 506.000],
  ["M9", 193.000, 494.000], ["M9", 193.000, 500.000], ["M9", 193.000, 506.000], ["M9", 235.000, 494.000],
  ["M9", 235.000, 500.000], ["M9", 235.000, 506.000], ["M9", 241.000, 494.000], ["M9", 241.000, 500.000],
  ["M9", 241.000, 506.000], ["M9", 283.000, 494.000], ["M9", 283.000, 500.000], ["M9", 283.000, 506.000],
  ["M9", 289.000, 494.000], ["M9", 289.000, 500.000], ["M9", 289.000, 506.000], ["M9", 295.000, 494.000],
  ["M9", 295.000, 500.000], ["M9", 295.000, 506.000], ["M9", 337.000, 494.000], ["M9", 337.000, 500.000],
  ["M9", 337.000, 506.000], ["M9", 343.000, 494.000], ["M9", 343.000, 500.000], ["M9", 343.000, 506.000],
  ["M9", 385.000, 494.000], ["M9", 385.000, 500.000], ["M9", 385.000, 506.000], ["M9", 391.000, 494.000],
  ["M9", 391.000, 500.000], ["M9", 391.000, 506.000], ["M9", 37.000, 544.000], ["M9", 37.000, 550.000],
  ["M9", 37.000, 556.000], ["M9", 43.000, 544.000], ["M9", 43.000, 550.000], ["M9", 43.000, 556.000],
  ["M9", 85.000, 544.000], ["M9", 85.000, 550.000], ["M9", 85.000, 556.000], ["M9", 91.000, 544.000],
  ["M9", 91.000, 550.000], ["M9", 91.000, 556.000], ["M9", 133.000, 544.000], ["M9", 133.000, 550.000],
  ["M9", 133.000, 556.000], ["M9", 139.000, 544.000], ["M9", 139.000, 550.000], ["M9", 139.000, 556.000],
  ["M9", 145.000, 544.000], ["M9", 145.000, 550.000], ["M9", 145.000, 556.000], ["M9", 187.000, 544.000],
  ["M9", 187.000, 550.000], ["M9", 187.000, 556.000], ["M9", 193.000, 544.000], ["M9", 193.000, 550.000],
  ["M9", 193.000, 556.000], ["M9", 235.000, 544.000], ["M9", 235.000, 550.000], ["M9", 235.000, 556.000],
  ["M9", 241.000, 544.000], ["M9", 241.000, 550.000], ["M9", 241.000, 556.000], ["M9", 283.000, 544.000],
  ["M9", 283.000, 550.000], ["M9", 283.000, 556.000], ["M9", 289.000, 544.000], ["M9", 289.000, 550.000],
  ["M9", 289.000, 556.000], ["M9", 295.000, 544.000], ["M9", 295.000, 550.000], ["M9", 295.000, 556.000],
  ["M9", 337.000, 544.000], ["M9", 337.000, 550.000], ["M9", 337.000, 556.000], ["M9", 343.000, 544.000],
  ["M9", 343.000, 550.000], ["M9", 343.000, 556.000], ["M9", 385.000, 544.000], ["M9", 385.000, 550.000],
  ["M9", 385.000, 556.000], ["M9", 391.000, 544.000], ["M9", 391.000, 550.000], ["M9", 391.000, 556.000],
  ["M9", 37.000, 594.000], ["M9", 37.000, 600.000], ["M9", 37.000, 606.000], ["M9", 43.000, 594.000],
  ["M9", 43.000, 600.000], ["M9", 43.000, 606.000], ["M9", 85.000, 594.000], ["M9", 85.000, 600.000],
  ["M9", 85.000, 606.000], ["M9", 91.000, 594.000], ["M9", 91.000, 600.000], ["M9", 91.000, 606.000],
  ["M9", 133.000, 594.000], ["M9", 133.000, 600.000], ["M9", 133.000, 606.000], ["M9", 139.000, 594.000],
  ["M9", 139.000, 600.000], ["M9", 139.000, 606.000], ["M9", 145.000, 594.000], ["M9", 145.000, 600.000],
  ["M9", 145.000, 606.000], ["M9", 187.000, 594.000], ["M9", 187.000, 600.000], ["M9", 187.000, 606.000],
  ["M9", 193.000, 594.000], ["M9", 193.000, 600.000], ["M9", 193.000, 606.000], ["M9", 235.000, 594.000],
  ["M9", 235.000, 600.000], ["M9", 235.000, 606.000], ["M9", 241.000, 594.000], ["M9", 241.000, 600.000],
  ["M9", 241.000, 606.000], ["M9", 283.000, 594.000], ["M9", 283.000, 600.000], ["M9", 283.000, 606.000],
  ["M9", 289.000, 594.000], ["M9", 289.000, 600.000], ["M9", 289.000, 606.000], ["M9", 295.000, 594.000],
  ["M9", 295.000, 600.000], ["M9", 295.000, 606.000], ["M9", 337.000, 594.000], ["M9", 337.000, 600.000],
  ["M9", 337.000, 606.000], ["M9", 343.000, 594.000], ["M9", 343.000, 600.000], ["M9", 343.000, 606.000],
  ["M9", 385.000, 594.000], ["M9", 385.000, 600.000], ["M9", 385.000, 606.000], ["M9", 391.000, 594.000],
  ["M9", 391.000, 600.000], ["M9", 391.000, 606.000], ["M9", 37.000, 644.000], ["M9", 37.000, 650.000],
  ["M9", 37.000, 656.000], ["M9", 43.000, 644.000], ["M9", 43.000, 650.000], ["M9", 43.000, 656.000],
  ["M9", 85.000, 644.000], ["M9", 85.000, 650.000], ["M9", 85.000, 656.000], ["M9", 91.000, 644.000],
  ["M9", 91.000, 650.000], ["M9", 91.000, 656.000], ["M9", 133.000, 644.000], ["M9", 133.000, 650.000],
  ["M9", 133.000, 656.000], ["M9", 139.000, 644.000], ["M9", 139.000, 650.000], ["M9", 139.000, 656.000],
  ["M9", 145.000, 644.000], ["M9", 145.000, 650.000], ["M9", 145.000, 656.000], ["M9", 187.000, 644.000],
  ["M9", 187.000, 650.000], ["M9", 187.000, 656.000], ["M9", 193.000, 644.000], ["M9", 193.000, 650.000],
  ["M9", 193.000, 656.000], ["M9", 235.000, 644.000], ["M9", 235.000, 650.000], ["M9", 235.000, 656.000],
  ["M9", 241.000, 644.000], ["M9", 241.000, 650.000], ["M9", 241.000, 656.000], ["M9", 283.000, 644.000],
  ["M9", 283.000, 650.000], ["M9", 283.000, 656.000], ["M9", 289.000, 644.000], ["M9", 289.000, 650.000],
  ["M9", 289.000, 656.000], ["M9", 295.000, 644.000], ["M9", 295.000, 650.000], ["M9", 295.000, 656.000],
  ["M9", 337.000, 644.000], ["M9", 337.000, 650.000], ["M9", 337.000, 656.000], ["M9", 343.000, 644.000],
  ["M9", 343.000, 650.000], ["M9", 343.000, 656.000], ["M9", 385.000, 644.000], ["M9", 385.000, 650.000],
  ["M9", 385.000, 656.000], ["M9", 391.000, 644.000], ["M9", 391.000, 650.000], ["M9", 391.000, 656.000],
  ["M9", 37.000, 694.000], ["M9", 37.000, 700.000], ["M9", 37.000, 706.000], ["M9", 43.000, 694.000],
  ["M9", 43.000, 700.000], ["M9", 43.000, 706.000], ["M9", 85.000, 694.000], ["M9", 85.000, 700.000],
  ["M9", 85.000, 706.000], ["M9", 91.000, 694.000], ["M9", 91.000, 700.000], ["M9", 91.000, 706.000],
  ["M9", 133.000, 694.000], ["M9", 133.000, 700.000], ["M9", 133.000, 706.000], ["M9", 139.000, 694.000],
  ["M9", 139.000, 700.000], ["M9", 139.000, 706.000], ["M9", 145.000, 694.000], ["M9", 145.000, 700.000],
  ["M9", 145.000, 706.000], ["M9", 187.000, 694.000], ["M9", 187.000, 700.000], ["M9", 187.000, 706.000],
  ["M9", 193.000, 694.000], ["M9", 193.000, 700.000], ["M9", 193.000, 706.000], ["M9", 235.000, 694.000],
  ["M9", 235.000, 700.000], ["M9", 235.000, 706.000], ["M9", 241.000, 694.000], ["M9", 241.000, 700.000],
  ["M9", 241.000, 706.000], ["M9", 283.000, 694.000], ["M9", 283.000, 700.000], ["M9", 283.000, 706.000],
  ["M9", 289.000, 694.000], ["M9", 289.000, 700.000], ["M9", 289.000, 706.000], ["M9", 295.000, 694.000],
  ["M9", 295.000, 700.000], ["M9", 295.000, 706.000], ["M9", 337.000, 694.000], ["M9", 337.000, 700.000],
  ["M9", 337.000, 706.000], ["M9", 343.000, 694.000], ["M9", 343.000, 700.000], ["M9", 343.000, 706.000],
  ["M9", 385.000, 694.000], ["M9", 385.000, 700.000], ["M9", 385.000, 706.000], ["M9", 391.000, 694.000],
  ["M9", 391.000, 700.000], ["M9", 391.000, 706.000], ["M9", 37.000, 744.000], ["M9", 37.000, 750.000],
  ["M9", 37.000, 756.000], ["M9", 43.000, 744.000], ["M9", 43.000, 750.000], ["M9", 43.000, 756.000],
  ["M9", 85.000, 744.000], ["M9", 85.000, 750.000], ["M9", 85.000, 756.000], ["M9", 91.000, 744.000],
  ["M9", 91.000, 750.000], ["M9", 91.000, 756.000], ["M9", 133.000, 744.000], ["M9", 133.000, 750.000],
  ["M9", 133.000, 756.000], ["M9", 139.000, 744.000], ["M9", 139.000, 750.000], ["M9", 139.000, 756.000],
  ["M9", 145.000, 744.000], ["M9", 145.000, 750.000], ["M9", 145.000, 756.000], ["M9", 187.000, 744.000],
  ["M9", 187.000, 750.000], ["M9", 187.000, 756.000], ["M9", 193.000, 744.000], ["M9", 193.000, 750.000],
  ["M9", 193.000, 756.000], ["M9", 235.000, 744.000], ["M9", 235.000, 750.000], ["M9", 235.000, 756.000],
  ["M9", 241.000, 744.000], ["M9", 241.000, 750.000], ["M9", 241.000, 756.000], ["M9", 283.000, 744.000],
  ["M9", 283.000, 750.000], ["M9", 283.000, 756.000], ["M9", 289.000, 744.000], ["M9", 289.000, 750.000],
  ["M9", 289.000, 756.000], ["M9", 295.000, 744.000], ["M9", 295.000, 750.000], ["M9", 295.000, 756.000],
  ["M9", 337.000, 744.000], ["M9", 337.000, 750.000], ["M9", 337.000, 756.000], ["M9", 343.000, 744.000],
  ["M9", 343.000, 750.000], ["M9", 343.000, 756.000], ["M9", 385.000, 744.000], ["M9", 385.000, 750.000],
  ["M9", 385.000, 756.000], ["M9", 391.000, 744.000], ["M9", 391.000, 750.000], ["M9", 391.000, 756.000],
  ["M9", 37.000, 794.000], ["M9", 37.000, 800.000], ["M9", 37.000, 806.000], ["M9", 43.000, 794.000],
  ["M9", 43.000, 800.000], ["M9", 43.000, 806.000], ["M9", 85.000, 794.000], ["M9", 85.000, 800.000],
  ["M9", 85.000, 806.000], ["M9", 91.000, 794.000], ["M9", 91.000, 800.000], ["M9", 91.000, 806.000],
  ["M9", 133.000, 794.000], ["M9", 133.000, 800.000], ["M9", 133.000, 806.000], ["M9", 139.000, 794.000],
  ["M9", 139.000, 800.000], ["M9", 139.000, 806.000], ["M9", 145.000, 794.000], ["M9", 145.000, 800.000],
  ["M9", 145.000, 806.000], ["M9", 187.000, 794.000], ["M9", 187.000, 800.000], ["M9", 187.000, 806.000],
  ["M9", 193.000, 794.000], ["M9", 193.000, 800.000], ["M9", 193.000, 806.000], ["M9", 235.000, 794.000],
  ["M9", 235.000, 800.000], ["M9", 235.000, 806.000], ["M9", 241.000, 794.000], ["M9", 241.000, 800.000],
  ["M9", 241.000, 806.000], ["M9", 283.000, 794.000], ["M9", 283.000, 800.000], ["M9", 283.000, 806.000],
  ["M9", 289.000, 794.000], ["M9", 289.000, 800.000], ["M9", 289.000, 806.000], ["M9", 295.000, 794.000],
  ["M9", 295.000, 800.000], ["M9", 295.000, 806.000], ["M9", 337.000, 794.000], ["M9", 337.000, 800.000],
  ["M9", 337.000, 806.000], ["M9", 343.000, 794.000], ["M9", 343.000, 800.000], ["M9", 343.000, 806.000],
  ["M9", 385.000, 794.000], ["M9", 385.000, 800.000], ["M9", 385.000, 806.000], ["M9", 391.000, 794.000],
  ["M9", 391.000, 800.000], ["M9", 391.000, 806.000]
]
# END bump sources
