# One scan flop with its D and SI pins swapped
/u_ref_fill\.need_reassign\[0\]\$_DFF_P_ /,/;/{
  s/\.D(/.SWAP(/
  s/\.SI(/.D(/
  s/\.SWAP(/.SI(/
}
