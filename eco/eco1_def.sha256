f28c36b426f7479bae22f3e5d4327fabe15332c6d6130e86013664dab361f7bf  release 1.1 (ECO 1), runs macro-1 and signoff-12
