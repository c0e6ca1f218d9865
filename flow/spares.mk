# spare cells
# One cluster holds each cell of SPARE_CELLS (count after the colon) and the
# tie cells of SPARE_TIES. Every input of a cluster is tied to its first tie
# cell. The count and reach of the clusters are set by each level.
export SPARE_CELLS = INVx1:2 INVx4:1 BUFx2:1 BUFx4:1 NAND2x1:1 NOR2x1:1 AOI22x1:1 OAI22x1:1 AO21x1:1 XOR2x2:1 \
  HB1xp67:1 SDFHx1:2
export SPARE_TIES = TIELOx1:1 TIEHIx1:1
export SPARE_CELL_SUFFIX = _ASAP7_75t_R
export SPARE_ROWS = 3
export SPARE_REACH_LIMIT = 30
