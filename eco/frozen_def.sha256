2a6d95f846146f996fc6b5f921f01606d2e5d032e5b5607832180f237c925945  release 1.0, run signoff-4
